# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow. The speed grade `csu_1100` is the
same function with `clk` at 1.1 GHz (909 ps) in the same outline, pins and macro placement.

![Routed layout of release 1.3](doc/layout.png)

The picture is the routed final database of release 1.3 (run 015), which differs from release 1.2's only
by ECO 1's 54 cells: SRAMs along the north edge, the histogram buffer in the north-east corner, the cell
stream on the west edge and the records on the east edge.

**Status: release 1.3 stands, and the 1.1 GHz grade is not signed off.** Release 1.3 (commit 77e5f72) is
release 1.2 with ECO 1, a functional ECO that adds `CTRL[1]` (`sat_veto`), with which a saturated cluster
fails the longitudinal test (interface specification, Longitudinal test). With the bit clear, every output
is that of release 1.2. `make` still rebuilds release 1.2's database, and ECO 1 is a pair of patches and a
script on that database. Both databases were built again from an empty folder on a new machine and signed
off again with their recorded figures (run 018). Release 1.2's two recovery targets, standard-cell power at
full load (`full_load_power`) and hold buffers (`hold_buffers`), are still open on both and listed in
`signoff/pending`, because every tree that reached the hold-buffer target (run 011), and the BUFx8 root
buffer that reached both (run 013), took utilization below the 52% that the frozen outline allows.

The speed grade `csu_1100` runs the whole flow again on a copy of the sources with ECO 1's patches, with
`clk` at 909 ps. Its bench copy passes at the grade's clocks. The release's flow left the cell-stream port
clock gates 70 ps short (run 016), and the grade's tree stage now adds useful skew and the SLVT gate where
an enable misses (run 017). Its fourth build reached global route at -21.0 ps and was in detailed routing when this was written (run 018), so no release
1.4 has been made and the grade's sign-off, hand-off views and power are open.

## Targets

Release 1.3's figures are from run 015 where that run measured them, and otherwise from run 012, on whose
database release 1.3 is built. Both runs are `make signoff SIGNOFF_ARGS=--record` in a clean clone (at
77e5f72 and 6a31d73), recorded in `runs/signoff.csv`. The rows marked release 1.2 and ECO 1 are those
releases' own targets, which the locked limits don't carry. The grade is measured with `clk` at 909 ps and
`hclk` at 2,500 ps, and run 018 signed release 1.2's and ECO 1's databases off again with the same figures. Release 1.1's figures are in runs 008 and 009, and the comparisons of release 1.2 with
releases 1.1 and 1.3 are in runs 012 and 015.

| Target | Specification | Release 1.3 | `csu_1100` |
|---|---|---|---|
| Sign-off (ECO 1, `csu_1100`) | SIGNOFF PASS, `--release` passing, every own check | SIGNOFF PASS and `--release` pass of `csu_eco1` (31 passed), own checks as release 1.2's with the same two open (run 015) | **open**: not run, the fourth build was in detailed routing (run 018) |
| Sustained throughput | at least 1.8 cells per cycle | 2.00, testbench `+test=workload` (run 015) | 2.00 at 909 ps, sign-off `bench` of the grade's bench copy (run 018) |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255, testbench `+test=latency` (run 015) | 36, 36, 43, 64, 290 cycles at 909 ps, sign-off `bench` (run 018) |
| Setup at SS, clk | no negative slack at 1,000 ps, and at 909 ps for `csu_1100` | +20.5 ps, extracted, sign-off (run 015) | **open**: -21.0 ps at global route, 4 endpoints (run 018); not yet routed |
| Setup at SS, hclk 400 MHz | no negative slack | +755.2 ps, extracted, the flow's final report (run 012) | +665.0 ps at global route (run 018) |
| Hold at FF, both modes | no negative slack | +4.4 ps, extracted, sign-off, on the release's AHB input path (run 015) | **open**: -5.2 ps at global route, before the ECO stage's hold repair (run 018) |
| Slew, capacitance, port buffers | Liberty and SDC limits, a buffer at every port | 0 violations, every port buffered (run 012) | not measured, no final database yet (run 018) |
| Die area (frozen outline) | 44,789.0 to 44,790.5 um² | 44,789.8 um² (run 015) | the release's outline by its floorplan script; `scripts/check_floorplan.tcl` passed on the grade's placement in CI, 0 of 21 checks failed (run 018); sign-off not run |
| Cells, synthesized netlist | at most 104,000 (specification's ceiling, sign-off's `synth_cells`) | 96,663 (run 012), 96,166 in ECO 1's patched synthesis (run 015). The routed database holds 103,622 with the tree, repair and hold buffers, which the ceiling does not bind (run 015) | 96,166 (run 016) |
| SLVT share | at most 32% of cells | 3.1%, final (run 015) | 17.8% at global route, before the power recovery (run 018) |
| Utilization | 53% at the frozen outline, within 1 point, and for `csu_1100` the cell area added over release 1.3, by kind | 52.2%, 15,080.0 um² of cells, final (run 015) | 52.2% at global route, the same as release 1.2's at that stage (run 018); the added area by kind needs the final database |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 20 of 20 (run 012) | not run on the grade, whose RTL is ECO 1's patched copy |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches (run 012) | not run on the grade |
| Clock-gated flops | at least 90% | 98.8%, final (run 015) | not measured, no final database yet (run 018) |
| Static IR drop | at most 2% per rail | 1.09% VDD, 1.24% VSS at 48.9 mW (run 012), 1.24% on the worst rail (run 015) | not measured, no final database yet (run 018) |
| Idle and partial power | at most 15% and 45% of full load, for `csu_1100` of its own full load at 909 ps | 10.9% and 36.1%, final database with extracted parasitics (run 015) | 4.1% and 32.5% on the synthesized netlist at 909 ps (run 018); final database not yet |
| Scan shift | all eight chains shift | all eight chains pass on the final database (run 015) | all eight chains shift on the grade's stitched placement in CI, 2,035 to 2,036 flops (run 018); final database not yet |
| Operand isolation | no operand change on an empty lane | none in 19,072 empty lane-cycles of the partial run, final netlist (run 012), none on ECO 1's (run 015) | none, synthesized netlist at 909 ps (run 018); final netlist not yet |
| Global route overflow | none | 0 (run 012) | 0 (run 018) |
| DRC, LVS, detailed routing, antennas | clean | 0 router violations after the ECO stage, sign-off drc, lvs and routing pass (run 015). The kit has no antenna rules | not measured, no final database yet (run 018) |
| Standard-cell power at full load (release 1.2) | at most 24.69 mW, 5% below run 008's 25.987 mW, same script | 25.430 mW, **open**, listed in `signoff/pending` (run 015) | not a target of the grade |
| Hold buffers on the final database (release 1.2) | at most 3,000 | 3,465, **open**, listed in `signoff/pending` (run 015) | not a target of the grade |
| Release cells moved (ECO 1) | 0 | 0, sign-off `cells_moved` (run 015) | not a target of the grade |
| Cells added (ECO 1) | at most 200 | 54: 20 flops, 28 logic cells, 6 hold buffers (run 015) | not a target of the grade |
| Setup at SS, clk (ECO 1) | within 5 ps of +20.3 ps | +20.5 ps, sign-off (run 015) | not a target of the grade |
| Hold at FF on new and touched endpoints (ECO 1) | +5 ps on every new or touched endpoint, both modes | +14.7 ps on the 62 new and touched endpoints (run 015) | not a target of the grade |
| Scan (ECO 1) | all eight chains shift through the new flops, lengths within the release's spread plus the new flops | all eight pass, 2,032 to 2,045 flops (run 015) | not a target of the grade |
| Footprint (`csu_1100`) | ports, pins, pin order and outline unchanged against release 1.3 (sign-off `frozen`), every macro at the release's position and orientation (`scripts/check_floorplan.tcl`) | not a target of release 1.3 | every macro at the release's position and orientation on the grade's placement, 0 of 5 differ (CI, run 018); sign-off's `frozen` on the final database not run |
| Standard-cell power at full load, TT, by group (`csu_1100`) | given beside release 1.3's, with the clock tree and gates, registers and logic apart | 25.430 mW (run 015). On release 1.2's database, 6.669 mW clock tree and gates, 7.601 mW registers, 11.160 mW logic (run 012) | 16.305 mW on the synthesized netlist without wire (run 018); final database not yet |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes, and the grade's functional SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their settings |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and open items |
| `eco/` | functional ECOs on a released database (`eco1/`: patches, design description, ECO script, its checks and picture) |
| `grade/` | speed grades (`csu_1100/`: settings, design description, bench patch, tree-stage scripts and first-run analysis) |
| `doc/` | plan, interface specification, integration notes, design review |
| `runs/` | run table and records |

## Test command

```
make ci
```

It runs four parts side by side:

- `signoff run signoff/csu.toml --only lock,design,bench,coverage,mutants`
- synthesis, the floorplan and global placement (which stop on an unconstrained endpoint, an SDC line that
  matches nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
  database and `scripts/check_floorplan.tcl`
- ECO 1's patches applied to a copy, with `signoff run signoff/csu_eco1.toml --only lock,design,bench` on
  the patched copy
- `ci-1100`, the grade's `lock,design,bench` on its bench copy, `signoff run --early` on its placement, the
  scan stitch and `scripts/scan_shift.sh` on the grade, and `scripts/check_floorplan.tcl` on the grade with
  `MACRO_REFERENCE_ODB` set, which compares every macro's name, position and orientation with the release's
  placement

`.ci/run` installs what is missing and calls it. On a clean clone of the release 1.4 records with an empty
HOME (0e096ab) it took 20 minutes 26 seconds while the grade's tree stage ran beside it (run 018). On the release 1.3 records (74a7996) it took 9 minutes 19 seconds on an otherwise idle
machine (run 015), and on the release 1.2 records 7 minutes 33 seconds (run 012). We aim at 20 minutes.

`make place` builds the placed database, `make scan` stitches the chains, and `make signoff` builds
release 1.2's final database, ECO 1's and the grade's and signs them off side by side. `make eco1` builds
the ECO, `make eco1-views` its hand-off views and `make eco1-picture` the picture of its cells. `make
csu_1100` builds the grade's database, and `make csu_1100-views` writes and reads back its hand-off views
and reports its idle, partial and full-load power. `make views` writes and reads back the hand-off views,
`make picture` draws the picture above, `make input-hold` reports the inputs' hold requirement from the
views, `make congestion` maps the global routes, and `make bumps` writes `signoff/power.toml` (the IR feed
points) from the floorplan.

## Own checks

The project's own checks and reports, each with its limit, are listed in `doc/checks.rst`. `make signoff`
runs them beside the sign-off command on every database.

## Tools

- `signoff` (the sign-off command installed on the machine; only its SIGNOFF PASS is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA
- Verilator 5 and Icarus Verilog 13
- KLayout
- OpenROAD-flow-scripts' ASAP7 platform, used in place from `$FLOW_HOME/platforms/asap7`
- GNU make, jq, coreutils, ImageMagick (the picture only)

## Known weaknesses

They are listed in `doc/weaknesses.rst`.
