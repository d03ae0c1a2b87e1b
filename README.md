# Cosenza-CSU: cluster splitting unit

The cluster splitting unit is one sector's share of the endcap calorimeter trigger processor. It takes
calorimeter cells two per cycle, keeps up to eight open clusters as linked lists in a shared buffer of
four single-port SRAM banks, walks every closed cluster twice, and sends one or two subcluster records
with exact energy moments for each cluster. It is a flat ASAP7 block, `csu_top`, at 1.0 GHz with five
SRAM macros, taken through the team's own Yosys and OpenROAD Tcl flow.

![Placed layout](doc/layout.png)

The design is **not signed off**. The first full pass (runs/006) routed the block with no router or DRC
violation and ran `make signoff` in full: 24 sign-off checks pass, and the misses stand in
`signoff/pending` (setup -7.2 ps on one endpoint, hold -1.7 ps on three, 25 slew violations, `scan_in[0]`
without a port buffer, and 194 registers that the `rtl` check finds different). **The RTL is frozen** as of
run 006; a change now needs a reason from a report, a review or a failing test. The frozen outline,
259.20 x 172.80 um (44,789.8 um²), is derived in the plan and has not been run yet. The picture above is
still the placed database of an earlier run.

## Targets

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput | at least 1.8 cells per cycle | 2.00 | testbench `+test=workload` |
| Latency of a lone n-cell cluster | within 2n + 48 cycles | 36, 36, 43, 64, 290 for n = 1, 2, 8, 30, 255 | testbench `+test=latency` |
| Setup at SS, clk 1.0 GHz | no negative slack | -7.2 ps, 1 endpoint (extracted) | runs/006 |
| Setup at SS, hclk 400 MHz | no negative slack | +766.1 ps (extracted) | runs/006 |
| Hold at FF | no negative slack | -1.7 ps, 3 endpoints (extracted) | runs/006 |
| Cells | at most 104,000 (specification's ceiling) | 96,013 synthesized, 108,068 placed | runs/006 |
| SLVT share | at most 32% of cells | 16.0% (final) | runs/006 |
| Utilization | 53% at the frozen outline | 52.1% on the trial outline (final) | runs/006 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | sign-off `mutants` |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | sign-off `coverage` |
| Clock-gated flops | at least 90% | 98.8% (final) | runs/006 |
| Static IR drop | at most 2% per rail | 1.06% VDD, 1.24% VSS at 48.9 mW | runs/006 |
| Idle and partial power | at most 15% and 45% of full load | 12.1% and 37.0% (final database) | runs/006 |
| Scan shift | all eight chains shift | all eight chains pass on the final database | runs/006 |
| Operand isolation | no operand change on an empty lane | none in 19,074 empty lane-cycles of the partial run | runs/003 |
| Global route overflow | none | 0 | runs/006 |
| DRC, LVS, detailed routing, antennas | clean | 0 router violations; sign-off drc, lvs and routing pass; the kit has no antenna rules | runs/006 |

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
- The SRAM timing and power come from typical-only views, so paths into them and their power are estimates.
- The ECO stage (`flow/eco.tcl`, threshold swaps only) crashes in OpenROAD's global-router callback, and
  the earlier buffer ECO made the router take up every net again, so `make signoff` takes the final
  database from detailed routing and the timing and slew misses of run 006 stay open.
- The `rtl` check finds 194 registers of the split unit different from the RTL; the bench passes on both
  netlists and `equiv` passes, and the cause is not found yet.
- The flow repairs hold with the functional SDC only. The scan flops' SI pins keep their hold checks
  there, so the chains are repaired too; in shift mode the core tree's extra 150 ps made the three
  fabric-to-core D pins of the configuration handshake miss hold by up to 180 ps, and their hold is cut in
  the shift SDC because no D pin is captured while `scan_en` is high. OpenROAD's multi-mode timing could
  not be used to repair both modes in one session: the shift SDC's port delays collide with the
  functional ones.
