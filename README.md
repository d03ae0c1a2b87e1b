# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Routed layout of run 008](doc/layout.png)

The picture is the routed final database of run 008 (SRAMs along the north edge, the histogram buffer in
the north-east corner, the cell stream on the west edge and the records on the east edge).

**Status: signed off, release 1.1.** Run 008 built the block on the frozen outline, 259.20 x 172.80 um
(44,789.8 um²), and its layout is still the signed-off layout. Release 1.1 is commit 14ddba2. Since release
1.0 it changes the interface specification, which now gives the exact `cell_ready` rule in blocks (Cell
stream, Buffer and `cell_ready`), the testbench, which has a twelfth run, `full_buffer`, that drives the
buffer to that limit and catches the bank-2 leak mutant, and the delivered shift SDC, with which OpenSTA
alone now times every scan input. It changes no RTL, no functional SDC and no input of a layout stage.
The synthesis stamp now hashes only the keys of `design.json` that synthesis reads, so that the bench's
plusargs no longer rerun the flow. A clean clone, built from an empty build folder, rebuilt run 008's
final database byte for byte (runs/009). On that database, in the clone at 14ddba2, `make signoff` gave

    SIGNOFF PASS csu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and every project check passed. The lock is not applicable there only because the clone has no locked copy
of the limits beside it. `make views` read back every hand-off view, and `signoff run --release` passed on
the same database (`SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`,
`lock` and `record` included). Release 1.0 was the commit that recorded run 008, with the RTL, constraints
and flow of commit 6a9b6c2. The RTL is frozen since run 006. Nothing is open against the targets. The known
weaknesses below stay open.

## Targets

Figures are from run 008 (`make signoff SIGNOFF_ARGS=--record`, recorded in `runs/signoff.csv`), taken on
the final database after the ECO, unless the run column says otherwise. The release 1.1 rebuild (runs/009)
gave every one of them again.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.8 cells per cycle | 2.00 | run 008, testbench `+test=workload` |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255 | run 008, testbench `+test=latency` |
| Setup at SS, clk 1.0 GHz | no negative slack | +15.8 ps (extracted) | run 008 |
| Setup at SS, hclk 400 MHz | no negative slack | +795.9 ps (extracted) | run 008 |
| Hold at FF, both modes | no negative slack | +3.4 ps (extracted) | run 008 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 0 violations, every port buffered | run 008 |
| Die area (frozen outline) | 44,789.0 to 44,790.5 um² | 44,789.8 um² | run 008 |
| Cells, synthesized netlist | at most 104,000 (specification's ceiling, sign-off's `synth_cells`) | 96,663 (the routed database holds 106,626 with the tree, repair and hold buffers, which the ceiling does not bind) | run 008 |
| SLVT share | at most 32% of cells | 16.6% (final) | run 008 |
| Utilization | 53% at the frozen outline, within 1 point | 53.0% (final) | run 008 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | release 1.1 (runs/009) |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | run 008 |
| Clock-gated flops | at least 90% | 98.8% (final) | run 008 |
| Static IR drop | at most 2% per rail | 1.12% VDD, 1.27% VSS at 49.4 mW | run 008 |
| Idle and partial power | at most 15% and 45% of full load | 11.5% and 36.4% (final database with extracted parasitics) | run 008 |
| Scan shift | all eight chains shift | all eight chains pass on the final database | run 008 |
| Operand isolation | no operand change on an empty lane | none in 19,072 empty lane-cycles of the partial run, final netlist | run 008 |
| Global route overflow | none | 0 | run 008 |
| DRC, LVS, detailed routing, antennas | clean | 0 router violations; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 008 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table and records |

## Test command

```
make ci
```

It runs two parts side by side: `signoff run signoff/csu.toml --only lock,design,bench,coverage,mutants`,
and synthesis, the floorplan and global placement (which stop on an unconstrained endpoint, an SDC line
that matches nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
database and `scripts/check_floorplan.tcl`. `.ci/run` installs what is missing and calls it. `.ci/run` on a
clean clone of the release 1.1 commit, with an empty HOME, took 7 minutes 46 seconds with the two parts side
by side (runs/009). CI on the landing of run 006 took 1,054 s. Both are inside the 20 minutes that we aim
at.

`make place` builds the placed database, `make scan` stitches the chains, `make signoff` builds and judges
the final database, `make views` writes and reads back the hand-off views, `make picture` draws the
picture above, `make congestion` maps the global routes, and `make bumps` writes `signoff/power.toml`
(the IR feed points) from the floorplan.

## Own checks

Each prints one line, `NAME value limit PASS|FAIL`, exits 1 on a miss and 2 when it cannot run.

| Script | Checks |
|---|---|
| `scripts/scan_shift.sh` | a pattern through all eight chains of the final netlist |
| `scripts/reset_xcheck.sh` | no unknown control output after reset, four-state (Icarus) on the netlist |
| `scripts/power_report.sh` | idle, partial and full-load power at TT with the extracted parasitics, by group, and the idle and partial ratios |
| `scripts/gating_share.tcl` | share of flops behind a clock gate |
| `scripts/slvt_share.tcl` | share of SLVT cells |
| `scripts/utilization.tcl` | utilization against 53% |
| `scripts/operand_isolation.sh` | no multiplier operand change on an empty lane, partial-load run of the final netlist |
| `scripts/check_floorplan.tcl` | the frozen outline exactly, macros, keep-outs, pin sides, scan flops and chains, routing layers |
| `scripts/check_views.tcl` | each hand-off view read back: netlist, SPEF, stand-alone SDCs (no unconstrained endpoint, and a setup and hold check at every scan input in shift mode), GDS, LEF and the Liberty models against the port budgets (`make views`) |
| `scripts/hold_buffers.tcl` | hold buffers by the endpoint class that they serve, with the clock skew there (a report, no limit) |

## Tools

- `signoff` (the sign-off command installed on the machine; only its SIGNOFF PASS is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA
- Verilator 5 and Icarus Verilog 13
- KLayout
- OpenROAD-flow-scripts' ASAP7 platform, used in place from `$FLOW_HOME/platforms/asap7`
- GNU make, jq, coreutils, ImageMagick (the picture only)

## Known weaknesses

- The design is about twice the first estimate of 52,000 cells (runs/001). The split decision's one-stage
  map comparisons, the pass-1 bins with their snapshot and the cell store's queues in flip-flops drive it.
  The plan now takes the frozen RTL's 97,000 as the planned size.
- One mutant of the sign-off draw survives. It clocks the split's decision-queue entry 0 on the falling
  edge, which changes nothing in a cycle-based simulation since its inputs hold for the whole cycle. The
  one-block leak of bank 2 (row 53) that survived in release 1.0 is caught by the `full_buffer` run since
  release 1.1, because `cell_ready` then falls one edge before the buffer term of the interface
  specification says.
- The testbench sees the ports only, so it cannot tell in which bank a block lands. The bank write-queue
  case rests on the cell store's assertion that no queue overflows. The exact fall of `cell_ready` in the
  `full_buffer` run rests on the specification's statement that the banks stay balanced in that setting.
  It held for the run's 24 seeds that were tried, and the bank term is otherwise given only as a bound.
- The bench now has twelve runs, the most that sign-off allows, so a further case must extend a run.
- The SRAM timing and power come from typical-only views, so paths into them and their power are estimates.
- The `rtl` check proves all but 9 of 50,206 compare points. Those 9 (carry bits of the pass-2 lanes'
  carry-save outputs) rest on 20,000 random cycles.
- About 6,000 hold buffers remain (runs/008). The SRAM inputs need three each for the fakeram's 50 ps hold
  requirement, and the 15 ps hold margin on global routes puts one on most scan hops between clock
  branches.
- The flow repairs hold with the functional SDC only. The scan flops' SI pins keep their hold checks
  there, so the chains are repaired too. In shift mode the core tree's extra 150 ps made the three
  fabric-to-core D pins of the configuration handshake miss hold by up to 180 ps, and their hold is cut in
  the shift SDC because no D pin is captured while `scan_en` is high. OpenROAD's multi-mode timing could
  not be used to repair both modes in one session, because the shift SDC's port delays collide with the
  functional ones.
- The Liberty models give each output one clock-to-output arc, so hold at the outputs reads optimistic in
  the fast model.
- The block's own shift SDC, which sign-off reads, holds `scan_en` at the port. OpenSTA passes no clock
  through a clock gate whose SE pin is constant, so that form leaves the gated registers untimed in
  OpenSTA (sign-off times them). The delivered shift SDC holds the scan flops' SE pins instead and times
  every scan input. The block's SDC could not take the same form, because sign-off then treats `scan_en`
  as a live port, and it enters the block through several buffers with no single port buffer.
- The AHB inputs must hold their value for 84.4 ps after the `hclk` edge at the pin at FF (134.5 ps at
  SS), against a budget that assumes no arrival before the mean clock arrival. The top must check its
  earliest AHB arrivals against these figures (integration notes, Ports and budgets).
