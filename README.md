# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Routed layout of release 1.7](doc/layout.png)

The picture is release 1.7's routed final database (run 022): SRAMs along the north edge, the histogram
buffer in the north-east corner, the cell stream on the west edge and the records on the east edge.

**Status: release 1.7 (commit 17b282f) is the last signed-off release. Release 1.8, the RTL in this
checkout, is not signed off yet.** A release is signed off only when the sign-off command gives SIGNOFF
PASS on a database from one unattended `make signoff` at the release commit, and every required check
passes. Release 1.8 is release 1.7's function with one fix: a read in the first `hclk` cycle after an
`hresetn` pulse of a single edge returns the reset values, where release 1.7 returns the values from before
the reset (design review, row R10). Run 024 laid release 1.8 out stage by stage in a working build folder
and mended the flow where that layout failed, but the run that signs it off was not made (see the run
record for its state and figures).

Release 1.7 is release 1.6's function with pass 1's bins
reset (design review, row R9), laid out anew from synthesis in the frozen outline. In run 023 a clean
clone beside the locked limits' source built the final database from an empty build folder with `make
final` at 2ea28a0, whose RTL and flow are release 1.7's, and `make signoff` at d78b612 in the same folder
rebuilt no stage and gave SIGNOFF PASS (29 passed, `lock` among them) with the present bench and faults.
Every own check passes, `reset_xcheck` on the final and on the synthesized netlist among them, except the
recovery target `full_load_power`, which stays open and listed in `signoff/pending`. The figures equal
those of run 022, the first layout of release 1.7. Release 1.6 (b425d6a) fails `reset_xcheck` and is not
signed off. Release 1.5 (d6782d8), release 1.3 (77e5f72) and the speed grade `csu_1100` (ab0a0c1, not
signed off) stand as recorded in runs 020, 015 and 019.

## Targets

The figures are those of run 022: `make signoff SIGNOFF_ARGS=--record` in a clean clone, with the own
checks run beside the sign-off command, and `make views input-hold picture` on a copy of its database.
Run 023 rebuilt the database from an empty folder and gave the same figures. Release 1.6's figures are in
run 021.

| Target | Specification | Release 1.7 (run 022) |
|---|---|---|
| Sign-off | SIGNOFF PASS, every own check | SIGNOFF PASS (29 passed); own checks pass but `full_load_power`, open |
| Setup at SS, `clk` | no negative slack at 1,000 ps | +17.1 ps (`u_proc.u_pass1.s3_e_ab[3]_reg` to a pass-1 bin) |
| Hold at FF, both modes | no negative slack | +5.1 ps (`u_proc.u_pass1.profile[362]_reg` to a snapshot register's scan input) |
| Setup at SS, `hclk` | no negative slack | +720.1 ps |
| Throughput | 1.8 cells per cycle on the sustained workload; 8-cell clusters 1.0, 16-cell clusters 1.78 | 2.00; 1.083 and 1.958 |
| Latency | 2n + 48 cycles | 36, 36, 43, 64 and 290 cycles for n = 1, 2, 8, 30 and 255 |
| Reset and configuration | no handshake from the third edge of the core reset; `cell_ready` within 40 cycles of the core leaving reset; a write cut by `hresetn` never reaches the core | no handshake at the fourth edge; 21 cycles; no cut write taken at 30 positions each of `CTRL`, `THRESHOLD` and `MAP_SHIFT` |
| Utilization | 53% ± 1 on the frozen outline | 52.4%, 15,322.7 um² of standard cells |
| SLVT share | at most 32% | 2.4% |
| Cells, synthesized | at most 104,000 | 97,613 (16,518 flops) |
| Clock-gated flops | at least 90% | 98.8% |
| IR drop | at most 2% per rail | 1.03% VDD, 1.08% VSS, at 48.8 mW with the SRAM estimates |
| Idle and partial power | at most 15% and 45% of full load | 11.4% and 36.5% |
| Full-load power, TT | 24.69 mW (own target) | **25.300 mW, open**: 6.854 clock tree and gates, 7.636 registers, 10.811 logic |
| Hold buffers | 3,000 (own target) | 2,851: 1,532 at SRAM inputs, 647 at register D pins, 672 at scan inputs |
| Operand isolation | no operand change on a lane without a cell | 0 changes over 9,522 and 9,552 empty cycles of lanes 0 and 1 |
| Scan shift, reset | all chains shift, no unknown output after reset | 8 chains of 2,064 to 2,065 flops shift; `reset_xcheck` passes on the final and the synthesized netlist |
| `hresetn` structure | no combinational path to a clock-gate enable or handshake flop | passes (246 enables, 20 handshake flops) |
| DRC, LVS, routing, clocks | clean, clock slew 60 ps | pass; 0 router violations; worst register clock slew 51.40 ps at TT |
| Hand-off views | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC for both modes | all read back, none failed (`make views`, run 022) |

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
| `tests/` | mutants of the saturation veto and of the free pool's bank choice (`faults/`), and the own checks' benches and cases (`cases/`) |
| `eco/`, `grade/` | ECO 1 and the speed grade `csu_1100`, outside the build (see below) |
| `doc/` | plan, interface specification, integration notes, design review, own checks, known weaknesses |
| `runs/` | run table and records |

ECO 1 (`eco/eco1/`, `signoff/csu_eco1.toml`) was a functional ECO on release 1.2's database, and the speed
grade `csu_1100` (`grade/csu_1100/`, `constraints/csu_1100_func.sdc`, `signoff/csu_1100.toml`,
`signoff/power_1100.toml`) a second implementation of release 1.3's RTL with `clk` at 909 ps, which was not
signed off (setup at SS -19.7 ps, run 019). The saturation veto that ECO 1 added is now part of `rtl/`, so
neither is part of the build, sign-off or CI. Their scripts and patches run at commit dc5f599, and their
records are runs 014 to 019.

## Test command

```
make ci
```

It runs two parts side by side:

- `signoff run signoff/csu.toml --only lock,design,bench,coverage,mutants`, then `scripts/hresetn_paths.sh`
- synthesis, the floorplan and global placement (which stop on an unconstrained endpoint, an SDC line that
  matches nothing, an illegal macro or an unconnected supply pin), `signoff run --early` on the placed
  database and `scripts/check_floorplan.tcl`

`.ci/run` installs what is missing and calls it. On a clean clone of 9e49464 with an empty HOME and nothing running beside it, it took 9 minutes 10 seconds (run 023). On a clean clone of 8dafc6e with the working layout's stages beside it, it took 10 minutes 54 seconds (run 024). With this release's sign-off and views beside it, it took 19 minutes 8 seconds at 17b282f (run 022). We aim at 20 minutes.

`make signoff` builds the final database (`make slew` on the routed database, which gives a register clock net over the 60 ps at TT a faster flavour of its driver, or a twin of the driving buffer at the pins that the flavour cannot mend, then the flow's ECO stage) and signs it off, with every own check beside it. `make place`
builds the placed database, `make scan` stitches the chains, `make views` writes and reads back the
hand-off views, `make picture` draws the picture above, `make input-hold` reports the inputs' hold
requirement from the views, `make congestion` maps the global routes, and `make bumps` writes
`signoff/power.toml` (the IR feed points) from the floorplan.

## Own checks

The project's own checks and reports, each with its limit, are listed in `doc/checks.rst`. `make signoff`
runs them beside the sign-off command.

## Tools

- `signoff` (the sign-off command installed on the machine; only its SIGNOFF PASS is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA
- Verilator 5 and Icarus Verilog 13
- KLayout
- OpenROAD-flow-scripts' ASAP7 platform, used in place from `$FLOW_HOME/platforms/asap7`
- GNU make, jq, coreutils, ImageMagick (the picture only)

## Known weaknesses

They are listed in `doc/weaknesses.rst`.
