# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Routed layout of run 008](doc/layout.png)

The picture is the routed final database of run 008 (SRAMs along the north edge, the histogram buffer in
the north-east corner, the cell stream on the west edge and the records on the east edge).

**Status: signed off.** Run 008 built the block on the frozen outline, 259.20 x 172.80 um (44,789.8 um²),
from an empty build folder on a new machine, with make rerunning each stage whose inputs changed. At
commit 6a9b6c2, `make signoff` on its final database gave

    SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and every project check passed on the same database. `signoff/pending` is empty and has been removed.
`signoff run --release` also passed on it (`SIGNOFF PASS csu: 29 passed`, the record check against
`runs/signoff.csv` included), so this is **release 1.0**: the commit that records run 008, whose RTL,
constraints and flow are those of commit 6a9b6c2. `make views` built and read back every hand-off view
from the same database. The RTL is frozen since run 006. The one change to synthesis since then, the
word-by-word mapping of register arrays, renames flops only. It was made because the `rtl` check failed
on it (runs/008). Nothing is open against the targets. The known weaknesses below stay open.

## Targets

Figures are from run 008 (`make signoff SIGNOFF_ARGS=--record`, recorded in `runs/signoff.csv`), taken on
the final database after the ECO, unless the run column says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.8 cells per cycle | 2.00 | run 008, testbench `+test=workload` |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255 | run 008, testbench `+test=latency` |
| Setup at SS, clk 1.0 GHz | no negative slack | +15.8 ps (extracted) | run 008 |
| Setup at SS, hclk 400 MHz | no negative slack | +795.9 ps (extracted) | run 008 |
| Hold at FF, both modes | no negative slack | +3.4 ps (extracted) | run 008 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 0 violations, every port buffered | run 008 |
| Die area (frozen outline) | 44,789.0 to 44,790.5 um² | 44,789.8 um² | run 008 |
| Cells | at most 104,000 (specification's ceiling) | 96,663 synthesized, 106,626 routed | run 008 |
| SLVT share | at most 32% of cells | 16.6% (final) | run 008 |
| Utilization | 53% at the frozen outline, within 1 point | 53.0% (final) | run 008 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | run 008 |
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
database and `scripts/check_floorplan.tcl`. `.ci/run` installs what is missing and calls it. `.ci/run` on a clean clone of
the commit that records run 008, with an empty HOME, took 6 minutes 46 seconds with the two parts side by
side. CI on the landing of run 006 took 1,054 s. Both are inside the 20 minutes that we aim at.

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
| `scripts/check_views.tcl` | each hand-off view read back: netlist, SPEF, stand-alone SDCs, GDS, LEF and the Liberty models against the port budgets (`make views`) |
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
- Two mutants of the sign-off draw survive. One clocks the split's decision-queue entry 0 on the falling
  edge, which changes nothing in a cycle-based simulation since its inputs hold for the whole cycle. The
  other leaks one block of bank 2 (row 53) from the free bitmap. The interface specification gives the
  buffer's capacity but not the exact `cell_ready` rule in blocks, so a one-block leak cannot be seen at
  the ports.
- The testbench sees the ports only, so it cannot tell in which bank a block lands. The bank write-queue
  case rests on the cell store's assertion that no queue overflows.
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
  the fast model. OpenSTA passes no clock through an ICG whose SE is held high, so the delivered shift SDC
  leaves most registers untimed in OpenSTA (see the integration notes).
