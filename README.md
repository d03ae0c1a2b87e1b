# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow. The speed grade `csu_1100` is the
same function with `clk` at 1.1 GHz (909 ps) in the same outline, pins and macro placement.

![Routed layout of the grade csu_1100, release 1.4](doc/csu_1100_layout.png)

The picture is the grade's routed final database (run 019): SRAMs along the north edge, the histogram
buffer in the north-east corner, the cell stream on the west edge and the records on the east edge, in
release 1.3's outline, pins and macro placement.

**Status: release 1.4 (commit ab0a0c1) is the speed grade `csu_1100`, and it is not signed off.** The grade
is a second implementation of release 1.3's function with `clk` at 909 ps, from synthesis to GDS, in release
1.3's footprint. Its sign-off passes every check but setup at SS, which misses by 19.7 ps on 9 of 33,462
endpoints (run 019). The worst is the cell-stream port clock gate's enable, which comes from the ports
through one gate, and four different attempts left it short (runs 016 to 019). It is listed in
`signoff/pending` with the RTL change that it needs, and the hand-off views were built from this
database. A `make signoff` from an empty build folder was not completed for release 1.4 (run 019).

Releases 1.2 and 1.3 stand as released. Release 1.3 (77e5f72) is release 1.2 with ECO 1, which adds
`CTRL[1]` (`sat_veto`) (interface specification, Longitudinal test). Both were rebuilt from an empty folder
and signed off again with their recorded figures in run 018. Release 1.2's two recovery targets,
`full_load_power` and `hold_buffers`, stay open on both and listed in `signoff/pending`, because every
tree that met them took utilization below the 52% that the frozen outline allows (runs 011 and 013).

## Targets

Release 1.3's figures are from run 015 where that run measured them, and otherwise from run 012, on whose
database release 1.3 is built. The grade's are from run 019, sign-off of its final database with `clk` at
909 ps and `hclk` at 2,500 ps, with the own checks run beside it. Release-to-release comparisons are in runs
012, 015 and 019.

| Target | Specification | Release 1.3 | `csu_1100` (run 019) |
|---|---|---|---|
| Sign-off | SIGNOFF PASS, `--release` passing, every own check | SIGNOFF PASS and `--release` of `csu_eco1` (run 015) | **open**: SIGNOFF OPEN, 28 passed, open: slack; `--release` not run, since an open item fails it; every own check passes |
| Setup at SS, clk | no negative slack at 1,000 ps, at 909 ps for the grade | +20.5 ps (run 015) | **-19.7 ps**, 9 of 33,462 endpoints, TNS -37.0 ps, listed in `signoff/pending` |
| Hold at FF, both modes | no negative slack | +4.4 ps (run 015) | +2.9 ps |
| Setup at SS, hclk | no negative slack | +755.2 ps (run 012) | +598.9 ps (views read-back) |
| Throughput, latency | 1.8 cells per cycle, 2n + 48 cycles | 2.00; 36, 36, 43, 64, 290 (run 015) | 2.00; 36, 36, 43, 64, 290 at 909 ps |
| Footprint | `frozen` ports, pins, pin order, outline of release 1.3; its macro placement | not a target | `frozen` passes; macros 0 of 5 differ (CI) |
| Utilization, added area | 53% ± 1; area added over release 1.3 by kind | 52.2%, 15,248.6 um² (run 015) | 52.2%, +8.5 um²: clock buffers +9.1, other buffers +34.2, hold buffers -11.1, logic -23.7 |
| SLVT share | at most 32% | 3.1% | 7.2% |
| Cells, synthesized | at most 104,000 | 96,166 | 96,166 |
| Clock-gated flops | at least 90% | 98.8% | 98.8% |
| IR drop | at most 2% per rail | 1.24% worst rail (run 015) | sign-off `ir` passes, SRAM adders 2.2 and 1.65 mW (estimates) |
| Idle and partial power | at most 15% and 45% of full load | 10.9% and 36.1% | 11.1% and 36.3% at 909 ps |
| Full-load power, TT | given beside release 1.3's, by group | 25.430 mW; 6.669 clock, 7.601 registers, 11.160 logic (run 012) | 28.204 mW; 7.486 clock tree and gates, 8.275 registers, 12.443 logic |
| Scan shift, isolation, reset | all chains shift, no operand change, no unknown output | pass (run 015) | pass: 8 chains of 2,035 to 2,036 flops, 0 operand changes, reset clean |
| DRC, LVS, routing, clocks | clean; clock slew 60 ps, port registers within 45.45 ps | pass (run 015) | pass |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC for both modes | read back (run 015) | all read back, 0 failed (`make csu_1100-views`) |
| Release 1.2 targets | 24.69 mW full load, 3,000 hold buffers | 25.430 mW and 3,465, open (run 015) | not targets of the grade |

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
| `grade/` | speed grades (`csu_1100/`: settings, design description, bench patch, tree-stage and ECO-stage scripts, first-run analysis) |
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

`.ci/run` installs what is missing and calls it. On a clean clone of f9f6030 with an empty HOME it took 21 minutes 23 seconds while the grade's ECO stage ran beside it (run 019). On the release 1.3 records (74a7996) it took 9 minutes 19 seconds on an otherwise idle
machine (run 015), and on the release 1.2 records 7 minutes 33 seconds (run 012). We aim at 20 minutes.

`make place` builds the placed database, `make scan` stitches the chains, and `make signoff` builds
release 1.2's final database, ECO 1's and the grade's and signs them off side by side. `make eco1` builds
the ECO, `make eco1-views` its hand-off views and `make eco1-picture` the picture of its cells. `make
csu_1100` builds the grade's database, and `make csu_1100-views` writes and reads back its hand-off views
and reports its idle, partial and full-load power. `make views` writes and reads back the hand-off views,
`make picture` draws release 1.3's picture (`doc/layout.png`), `make csu_1100-area` reports the grade's area by kind, `make csu_1100-picture` draws the picture above, `make input-hold` reports the inputs' hold requirement from the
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
