# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Placed layout](doc/layout.png)

The design is **not signed off**. The RTL passes its testbench and mutant checks. On the trial floorplan
the design is placed, scan-stitched, clock-tree built and globally routed with no overflow, and meets
setup and hold after repair on global-route parasitics (run 004). After the fixes that run called for,
the clock tree meets setup (+0.1 ps) and hold (+5.6 ps) again with far fewer hold buffers (run 005).
Detailed routing, the GDS and the full sign-off run are not done yet, and the RTL is not frozen. The design synthesizes to 96,261
cells, about twice the plan's 52,000 (runs/001), so the trial outline is sized from the synthesized area.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.8 cells per cycle | 2.00 | testbench `+test=workload` |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255 | testbench `+test=latency` |
| Setup at SS, clk 1.0 GHz | no negative slack | +16.2 ps (global route, propagated clocks) | runs/004 |
| Setup at SS, hclk 400 MHz | no negative slack | +745 ps (global route) | runs/004 |
| Hold at FF | no negative slack | +9.6 ps clk, +11.1 ps hclk (global route) | runs/004 |
| Cells | at most 104,000 (specification's ceiling) | 96,261 after synthesis | runs/002 |
| SLVT share | at most 32% of cells | 16.6% (placed) | runs/002 |
| Utilization | 53% at the frozen outline | 52.4% after the tree and global route | runs/004 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| Clock-gated flops | at least 90% | 98.8% (placed) | runs/003 |
| Static IR drop | at most 2% per rail | not measured yet | |
| Idle and partial power | at most 15% and 45% of full load | 4.2% and 32.6% of 14.95 mW (synthesized netlist, estimate) | runs/003 |
| Scan shift | all eight chains shift | 8 chains of 2,032 to 2,033 flops pass | runs/003 |
| Operand isolation | no operand change on an empty lane | none in 19,074 empty lane-cycles of the partial run | runs/003 |
| Global route overflow | none | 0 | runs/004 |
| DRC, LVS, detailed routing, antennas | clean | not run yet | |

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
database and `scripts/check_floorplan.tcl`. `.ci/run` installs what is missing and calls it. Run one
after the other, the two parts took 30.6 minutes on four threads from a clean checkout, over the 20 that
we aim at, because synthesis and placement of 97,000 cells take about 10 of them and the mutant runs
about 8.

`make place` builds the placed database, `make scan` stitches the chains, `make picture` draws the
picture above, and `make bumps` writes `signoff/power.toml` (the IR feed points) from the floorplan.

## Own checks

Each prints one line, `NAME value limit PASS|FAIL`, exits 1 on a miss and 2 when it cannot run.

| Script | Checks |
|---|---|
| `scripts/scan_shift.sh` | a pattern through all eight chains on the scan netlist |
| `scripts/reset_xcheck.sh` | no unknown control output after reset, four-state (Icarus) on the netlist |
| `scripts/power_report.sh` | idle and partial standard-cell power against full load, at TT |
| `scripts/gating_share.tcl` | share of flops behind a clock gate |
| `scripts/slvt_share.tcl` | share of SLVT cells |
| `scripts/utilization.tcl` | utilization against 53% |
| `scripts/operand_isolation.sh` | no multiplier operand change on an empty lane, partial-load run |
| `scripts/check_floorplan.tcl` | outline, macros, keep-outs, pin sides, scan flops and chains, routing layers |

## Tools

- `signoff` (the sign-off command installed on the machine; only its SIGNOFF PASS is a sign-off)
- Yosys with `read_slang`, OpenROAD, OpenSTA
- Verilator 5 and Icarus Verilog 13
- KLayout
- OpenROAD-flow-scripts' ASAP7 platform, used in place from `$FLOW_HOME/platforms/asap7`
- GNU make, jq, coreutils, ImageMagick (the picture only)

## Known weaknesses

- The design is about twice the planned 52,000 cells (runs/001). The split decision's one-stage map
  comparisons, the pass-1 bins with their snapshot and the cell store's queues in flip-flops drive it.
- Two mutants of the sign-off draw survive. One clocks the split's decision-queue entry 0 on the falling
  edge, which changes nothing in a cycle-based simulation since its inputs hold for the whole cycle. The
  other leaks one block of bank 2 (row 53) from the free bitmap. The interface specification gives the
  buffer's capacity but not the exact `cell_ready` rule in blocks, so a one-block leak cannot be seen at
  the ports.
- The testbench sees the ports only, so it cannot tell in which bank a block lands. The bank write-queue
  case rests on the cell store's assertion that no queue overflows.
- The power figures come from the synthesized netlist without clock tree or parasitics, and the SRAM
  figures from typical-only views: all are estimates until the routed database is measured.
- The flow repairs hold with the functional SDC, in which `scan_en` is held low, so scan shift paths get
  no hold repair of their own yet.
