# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Routed layout of release 1.3](doc/layout.png)

The picture is the routed final database of release 1.3 (run 015), which differs from release 1.2's only
by ECO 1's 54 cells: SRAMs along the north edge, the histogram buffer in the north-east corner, the cell
stream on the west edge and the records on the east edge.

**Status: release 1.3, signed off, with release 1.2's two recovery targets still open.** Release 1.3 is
release 1.2 with ECO 1, a functional ECO that adds `CTRL[1]` (`sat_veto`). With the bit set in a cluster's
configuration, a saturated cluster fails the longitudinal test, so it gets kind 2 where the lateral test
passes and kind 0 otherwise (doc/interface.rst, "Longitudinal test"). With the bit clear, every output is
that of release 1.2. `rtl/`, `tb/`, the SDC and the flow stay as released, and `make` rebuilds release
1.2's database. The change is a pair of patches in `eco/eco1/` and a script on release 1.2's final
database (doc/plan.rst, "ECO 1: saturation veto"). Release 1.3 is commit 77e5f72. In a clean clone at
77e5f72, `make signoff SIGNOFF_ARGS=--record` (run 015) gave

    SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff (csu): open (listed in signoff/pending): full_load_power hold_buffers
    SIGNOFF PASS csu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff (csu_eco1): open (listed in signoff/pending): full_load_power hold_buffers

Every other own check passed on both databases. `make eco1-views` read back every hand-off view of the
ECO database, and `signoff run signoff/csu_eco1.toml --release` passed on the same database (`SIGNOFF PASS csu_eco1: 31
passed; not applicable: antenna, rebuilt, levels`, `lock`, `faults` and `record` included).

| Figure | Release 1.2 (run 012 database) | Release 1.3 (run 015) |
|---|---|---|
| Cells added, removed, resized, moved (sign-off `frozen`) | | 54, 0, 0, 0 |
| Nets rerouted (sign-off `frozen`) | | 174 |
| Cells on the final database, utilization | 103,568, 52.2% | 103,622, 52.2% |
| Setup at SS (clk), hold at FF, sign-off | +20.3 ps, +4.5 ps | +20.5 ps, +4.4 ps |
| Hold at FF on the 62 new and touched endpoints, both modes | | +14.7 ps |
| Standard-cell power at full load, TT | 25.429 mW | 25.430 mW |
| Idle and partial power, and their share of full load | 2.769 mW (10.9%), 9.175 mW (36.1%) | 2.770 mW (10.9%), 9.176 mW (36.1%) |
| SLVT share | 3.1% | 3.1% |
| Clock-gated flops | 98.8% | 98.8% |
| Hold buffers | 3,459 | 3,465 |
| Scan chain lengths | 2,032 to 2,033 | 2,032 to 2,045 |
| Workload power with the SRAMs (sign-off, estimate) | 48.87 mW | 48.87 mW |

The release 1.2 column is run 012's database, signed off again in run 015 with the same figures. Release
1.2 itself (commit 6a31d73) built the block from an empty build folder on the frozen outline, 259.20 x
172.80 um (44,789.8 um²), with the recovery flow of commit 2066dae (runs/010 to runs/012). Against release
1.1 (run 008), standard-cell power at full load fell 2.1%, to 25.429 mW, and the hold buffers from 6,024 to
3,459, but release 1.2's targets are 24.69 mW and 3,000. `signoff/pending` lists both as open for both
databases, with their cause: every tree that reached the hold-buffer target in runs/011, and the one change
large enough for the power target (a BUFx8 root buffer), took utilization below the 52% that the frozen
outline allows. Run 013 took that BUFx8 root to the final database: 23.766 mW and 2,976 hold buffers at
51.7% utilization, so it is no release on this outline, and the utilization target governs. Release 1.1
(commit 14ddba2, run 008's layout) is described in runs/009.

| Figure | Release 1.1 (run 008) | Release 1.2 (run 012) |
|---|---|---|
| Standard-cell power at full load, TT | 25.987 mW | 25.429 mW |
| of it: clock tree and gates, registers, logic | 6.707, 7.589, 11.692 mW | 6.669, 7.601, 11.160 mW |
| Idle and partial power, share of full load | 11.5%, 36.4% | 10.9%, 36.1% |
| Hold buffers: SRAM inputs, register D, scan SI, all | 2,317, 1,066, 2,635, 6,024 | 1,850, 871, 738, 3,459 |
| Cells on the final database | 106,626 | 103,568 |
| Standard-cell area without taps (sign-off's `cell_area_um2`), utilization | 15,418.4 um², 53.0% | 15,069.3 um², 52.2% |
| SLVT share | 16.6% | 3.1% |
| Setup at SS (clk), hold at FF, sign-off | +15.8 ps, +3.4 ps | +20.3 ps, +4.5 ps |
| Workload power with the SRAMs (sign-off, estimate) | 49.41 mW | 48.87 mW |
| Register arrival on `clk` at SS: mean, spread | 372.1, 73.4 ps | 368.5, 70.7 ps |

## Targets

Figures are from run 012 (`make signoff SIGNOFF_ARGS=--record` in a clean clone at 6a31d73, recorded in
`runs/signoff.csv`), taken on release 1.2's final database after the timing ECO, unless the run column
says otherwise. Run 015 signed the same database off again with the same figures. The rows marked
release 1.2 and ECO 1 are the releases' own targets, which the locked limits don't carry. Run 008's
figures are in runs/008 and runs/009.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.8 cells per cycle | 2.00 | run 012, testbench `+test=workload` |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255 | run 012, testbench `+test=latency` |
| Setup at SS, clk 1.0 GHz | no negative slack | +20.3 ps (extracted, sign-off) | run 012 |
| Setup at SS, hclk 400 MHz | no negative slack | +755.2 ps (extracted, the flow's final report) | run 012 |
| Hold at FF, both modes | no negative slack | +4.5 ps (extracted, sign-off) | run 012 |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 0 violations, every port buffered | run 012 |
| Die area (frozen outline) | 44,789.0 to 44,790.5 um² | 44,789.8 um² | run 012 |
| Cells, synthesized netlist | at most 104,000 (specification's ceiling, sign-off's `synth_cells`) | 96,663 (the routed database holds 103,568 with the tree, repair and hold buffers, which the ceiling does not bind) | run 012 |
| SLVT share | at most 32% of cells | 3.1% (final) | run 012 |
| Utilization | 53% at the frozen outline, within 1 point | 52.2% (final) | run 012 |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 | run 012 |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | run 012 |
| Clock-gated flops | at least 90% | 98.8% (final) | run 012 |
| Static IR drop | at most 2% per rail | 1.09% VDD, 1.24% VSS at 48.9 mW | run 012 |
| Idle and partial power | at most 15% and 45% of full load | 10.9% and 36.1% (final database with extracted parasitics) | run 012 |
| Scan shift | all eight chains shift | all eight chains pass on the final database | run 012 |
| Operand isolation | no operand change on an empty lane | none in 19,072 empty lane-cycles of the partial run, final netlist | run 012 |
| Global route overflow | none | 0 | run 012 |
| DRC, LVS, detailed routing, antennas | clean | 0 router violations; sign-off drc, lvs and routing pass; the kit has no antenna rules | run 012 |
| Standard-cell power at full load (release 1.2) | at most 24.69 mW, 5% below run 008's 25.987 mW, same script | 25.429 mW: **open**, listed in `signoff/pending` | run 012 |
| Hold buffers on the final database (release 1.2) | at most 3,000 | 3,459: **open**, listed in `signoff/pending` | run 012 |
| Sign-off of the ECO database (ECO 1) | SIGNOFF PASS of `csu_eco1`, `--release` passing, every own check | SIGNOFF PASS and `--release` pass (31 passed); own checks as release 1.2, with the same two open | run 015 |
| Release cells moved (ECO 1) | 0 | 0 (sign-off `cells_moved`) | run 015 |
| Cells added (ECO 1) | at most 200 | 54 (20 flops, 28 logic cells, 6 hold buffers) | run 015 |
| Setup at SS, clk (ECO 1) | within 5 ps of +20.3 ps | +20.5 ps (sign-off) | run 015 |
| Hold at FF, both modes (ECO 1) | no negative slack, +5 ps on every new or touched endpoint | +4.4 ps worst (the release's AHB input path), +14.7 ps on the 62 new and touched endpoints | run 015 |
| Scan (ECO 1) | all eight chains shift through the new flops, lengths within the release's spread plus the new flops | all eight pass, 2,032 to 2,045 flops | run 015 |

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

It runs three parts side by side: `signoff run signoff/csu.toml --only lock,design,bench,coverage,mutants`;
synthesis, the floorplan and global placement (which stop on an unconstrained endpoint, an SDC line that
matches nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
database and `scripts/check_floorplan.tcl`; and ECO 1's patches applied to a copy, with `signoff run
signoff/csu_eco1.toml --only lock,design,bench` on the patched copy. `.ci/run` installs what is missing and
calls it. `.ci/run` on a clean clone of 74a7996, which records release 1.3, with an empty HOME took 9 minutes 19
seconds on an otherwise idle machine (runs/015). On the release 1.2 records it took 7 minutes 33
seconds (runs/012). Both are inside the 20 minutes that we aim at.

`make place` builds the placed database, `make scan` stitches the chains, `make signoff` builds and judges
release 1.2's final database and ECO 1's database side by side, `make eco1` builds the ECO, `make
eco1-views` its hand-off views and `make eco1-picture` the picture of its cells, `make views` writes and reads back the hand-off views, `make picture` draws the
picture above, `make input-hold` reports the inputs' hold requirement from the views, `make congestion`
maps the global routes, and `make bumps` writes `signoff/power.toml` (the IR feed points) from the
floorplan.

## Own checks

Each prints one line, `NAME value limit PASS|FAIL`, exits 1 on a miss and 2 when it cannot run. `make
signoff` runs them after the sign-off command, on release 1.2's database and on ECO 1's. A miss that `signoff/pending` lists under the check's name is
reported as open, and any other miss fails the target.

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
| `scripts/full_load_power.sh` | standard-cell power at full load from the power report against release 1.2's 24.69 mW |
| `scripts/hold_buffers.tcl` | hold buffers on the final database against release 1.2's 3,000, by the endpoint class that they serve, with the clock skew there |
| `eco/eco1/compare_registers.sh` | only the listed new registers differ between release 1.2's synthesis and the patched copy's, ahead of the ECO stage |
| `eco/eco1/report.tcl` | hold of 5 ps or more at FF on every new and touched endpoint of ECO 1, one mode a session; clock arrival of the old sinks on the touched leaf nets; the ECO's chain report, traced from each `scan_out` |
| `scripts/input_hold.tcl` | the inputs' hold requirement after the clock edge at the pin, from the delivered views, one corner a session (`make input-hold`; a report for the integration notes, no limit) |

## Tools

- `signoff` (the sign-off command installed on the machine; only its SIGNOFF PASS is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA
- Verilator 5 and Icarus Verilog 13
- KLayout
- OpenROAD-flow-scripts' ASAP7 platform, used in place from `$FLOW_HOME/platforms/asap7`
- GNU make, jq, coreutils, ImageMagick (the picture only)

## Known weaknesses

- ECO 1: the bench cannot see when a cluster enters pass 1, so it accepts a switch of `sat_veto` at any
  single point in close order. A cluster that closes within about 44 cycles of a `CTRL` write or of the
  end of `hresetn` may use either setting. The veto shows only on purpose-built saturated clusters, and the
  mutant that reads the bit from side-table slot 0 is caught by the `fabric_reset` run alone.
- ECO 1: with a `CTRL` write in the first `hclk` cycle after `hresetn`, the specification does not say
  whether the reset values reach the core on their own first. The bench accepts either.
- ECO 1: the own power checks run the released bench's workload, in which `sat_veto` stays 0. Sign-off's
  `power` runs the patched bench.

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
- 3,459 hold buffers remain (run 012), against release 1.2's target of 3,000. 1,850 of them sit on 587
  SRAM inputs, about three of the kit's longest delay cell a pin for the fakeram's 50 ps hold. The trees
  that took fewer took utilization below 52% (runs/011).
- Standard cells draw 25.429 mW at full load (run 012), against release 1.2's target of 24.69 mW. The
  clock tree, 6.67 mW of it, keeps the BUFx16f root buffer that the builder also takes for every branch
  above the sink clusters, because the BUFx8 root took utilization to 51.7% (runs/011). The ECO's LVT to
  RVT step for power ended 0.3 ps under its 20 ps setup floor and was undone whole, so only the SLVT to LVT
  swaps stand; a revert limited to the paths under the floor was not tried.
- The ECO ends hold at FF at 4.7 ps in its own timing, below its 5 ps target (sign-off reads 4.5 ps).
- The tree stage's closing line counts the hold buffers by the resizer's own report (674 in run 012),
  which is fewer than it places (2,677). `scripts/hold_buffers.tcl` counts the instances.
- The flow repairs hold with the functional SDC only. The scan flops' SI pins keep their hold checks
  there, so the chains are repaired too. In shift mode the core tree's extra 150 ps made the three
  fabric-to-core D pins of the configuration handshake miss hold by up to 180 ps, and their hold is cut in
  the shift SDC because no D pin is captured while `scan_en` is high. OpenROAD's multi-mode timing could
  not be used to repair both modes in one session, because the shift SDC's port delays collide with the
  functional ones.
- The Liberty models give each output one clock-to-output arc, so hold at the outputs reads optimistic in
  the fast model.
- The AHB inputs must hold their value for 83.5 ps after the `hclk` edge at the pin at FF (123.1 ps at
  SS; run 012, `make input-hold` and sign-off), against a budget that assumes no arrival before the mean
  clock arrival. The top must check its
  earliest AHB arrivals against these figures (integration notes, Ports and budgets).
