Run 020: release 1.5, the repaired RTL laid out from an empty folder
====================================================================

Release 1.5 takes the saturation veto into ``rtl/`` and ``tb/``, mends seven faults of release 1.3's RTL
(doc/design_review.rst, rows R1 to R7) and is laid out anew from synthesis. A clean clone at d6782d8 ran
``make final`` in an empty build folder with the flow's default four threads (eight for detailed routing),
then ``make signoff SIGNOFF_ARGS=--record``, which found every stage's inputs unchanged.

The bench before and after
--------------------------

Each new check was run on release 1.3's RTL with the new bench. The lines from the runs (the power-up
bound of 40 cycles fails every run there first, so the other lines come from release 1.3's RTL with only
the configuration handshake's repair merged, and from the script on release 1.3's RTL):

::

    lanes          bank 2 row 6 freed twice (free pool assertion)
    malformed      7 clusters closed by the idle limit more than 1000 cycles ago have no record yet
    malformed      NO_SLOT reads 155 in the one-cell stream, expected 1
    small_clusters 8-cell clusters at 0.559 cells per cycle, below 1.00
    small_clusters 16-cell clusters at 1.539 cells per cycle, below 1.78
    core_reset     cell transfer at edge 4 after rst_n fell
    every run      cell_ready first high 48 cycles after the core left reset after power-up, bound 40
    fabric_reset   CTRL 0 written 0 hclk cycles after hresetn: cell_ready high 79 cycles later, bound 40
    hresetn_paths  hresetn reaches the enable of u_regs.u_ctrl_gate.u_icg (ENA) ... HRESETN_PATHS FAIL
    isolation      lane 1, cluster deltas: 25 operand changes without a cell ... operand_isolation 25 0 FAIL

On the repaired RTL all twelve runs pass (``signoff run --only design,bench``), with 8-cell clusters at
1.083 cells per cycle and 16-cell clusters at 1.958. The small-cluster rate needed two changes: the split
and the histogram port now take a cluster every 8 cycles (0.96 cells per cycle with 8-cell clusters),
and the record queue's third entry lets pass 2 close a two-record cluster every 8 cycles. Coverage passes
(100% of lines and 99.5% of branches on the split's branch, 3 of 3 items on the merged RTL), the mutants
pass with one survivor (the split's decision-queue entry 0 clocked on the falling edge, as before), the
twelve faults of the saturation veto fail the bench, and ``scripts/hresetn_paths.sh`` passes (246 clock-gate
enables, 20 handshake flops). The restored isolation check gives ``operand_isolation 0 0 PASS`` on the
repaired synthesized netlist, and was seen to fail on a copy with lane 0's s1 gate enable tied high
(67 changes).

Layout
------

The repaired netlist has 97,776 cells and 16,518 flops (release 1.3: 96,166 and 16,282), and its uniform
density on the frozen outline is 0.46. The placement stage stops unless its target lies 0.05 above that,
so the first run stopped (``FLW-0020``, target 0.50), and the target is now 0.52.

The stages' own lines, with release 1.3's build of release 1.3's RTL at the same settings beside them up to
global route (the checkout's build folder, run to global route on the merged RTL before the repairs):

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.3's RTL
     - Release 1.5
   * - placement, setup at SS / hold at FF
     - +16.8 / +9.3 ps, 49.8%
     - +15.1 / +9.8 ps, 50.4%
   * - tree stage, before its repair
     - -196.7 ps, 571 endpoints
     - -212.3 ps, 1,070 endpoints (worst at a side-table clock gate's enable)
   * - tree stage, after its repair
     - +2.2 / +8.0 ps
     - +4.9 / +8.0 ps, 1,723 hold buffers
   * - global route
     - +18.4 / +8.0 ps, 52.0%, overflow 0
     - +12.7 / +8.0 ps, 52.6%, overflow 0
   * - detailed route
     - not run
     - 0 violations, 0 antenna violations, 3,025 s
   * - ECO stage (extracted)
     - not run
     - +12.9 / +0.6 ps before, +20.0 / +5.6 ps after

::

    ECO: power recovery SL to L, 14973 swapped, 1091 back
    ECO: power recovery L to R, 14171 swapped, 3250 back
    ECO: 7 threshold swaps for setup, 0 for slew, 0 for hold
    ECO: after swaps, setup 18.0 ps, hold 0.6 ps, 0 slew and capacitance violations
    ECO: router violations by pass: 15, 1, 1, 0
    ECO: after routing, 3 threshold swaps for setup, 0 for hold
    ECO: done in 2905 s
    AREA: 104284 cells, 15393.4 um2 of standard cells, utilization 52.6 %
    GDS: 270240 instances of 219 cells, 270240 in the DEF, 0 faults

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=12`` in the clean clone at d6782d8 rebuilt nothing and
ran the sign-off command and the own checks side by side:

::

    PASS  slack        36 of 36 items passed, 875 s
    PASS  faults       12 of 12 items passed, 1010 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff (csu): open (listed in signoff/pending): full_load_power hold_buffers
    HRESETN_PATHS PASS
    reset_xcheck: PASS on build/csu/final.v
    scan_shift 0 0 PASS
    idle_power_ratio 10.6% <=15% PASS
    partial_power_ratio 36.0% <=45% PASS
    full_load_power 25.239 mW <=24.69 mW FAIL
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 2.6% <=32% PASS
    utilization 52.6% 53+/-1% PASS
    hold_buffers 3086 <=3000 FAIL

``full_load_power`` (25.239 mW against release 1.3's 25.430) and ``hold_buffers`` (3,086 against 3,465)
stay open and listed in ``signoff/pending``, for the reason given there. IR drop is 1.01% on VDD and 1.04%
on VSS at 48.8 mW with the SRAM estimates. The restored isolation check counts 0 operand changes on 9,522
and 9,552 empty cycles of lanes 0 and 1, from the beats that enter pass 2.

``make views input-hold picture`` ran on a copy of the build folder in a second clone of d6782d8 and read
every view back, none failed. The views' flat timing gives +20.0 ps at SS on ``clk`` and +589.1 ps on
``hclk``. The inputs' hold requirement after the pin edge at FF is 47.1 ps on the AHB inputs
(``haddr[5]``), 196.1 ps on the cell stream and 159.2 ps on ``sub_ready``. The picture is ``doc/layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 015)
     - Release 1.5
   * - setup at SS, sign-off
     - +20.5 ps
     - +20.0 ps
   * - hold at FF, sign-off
     - +4.4 ps
     - +0.1 ps (``scan_in[5]`` to ``u_proc.u_split.capture[866]_reg``)
   * - cells, synthesized
     - 96,166
     - 97,776
   * - utilization, standard-cell area
     - 52.2%, 15,248.6 um²
     - 52.6%, 15,393.4 um²
   * - SLVT share
     - 3.1%
     - 2.6%
   * - full load, TT
     - 25.430 mW
     - 25.239 mW (6.577 clock tree and gates, 7.578 registers, 11.083 logic)
   * - idle and partial load
     - 10.9% and 36.1%
     - 10.6% and 36.0%
   * - hold buffers
     - 3,465
     - 3,086
   * - 8-cell and 16-cell clusters, cells per cycle
     - 0.51 and 1.36
     - 1.083 and 1.958

What failed or went unchecked
-----------------------------

- The first placement stopped on its own density guard (``FLW-0020``), since the repaired netlist's
  uniform density rose from 0.45 to 0.46. The target is now 0.52, the lowest two-point step that passes.
- The sign-off hold margin at FF is thin (see the table). The flow's ECO stage ended at +5.6 ps in its own
  timing.
- ``.ci/run`` on a clean clone of 96fdc07 with an empty HOME passed in 22 min 57 s with this run's layout
  stages beside it, above the 20-minute aim. Sign-off's CI checks now take ten jobs instead of four, which
  was not measured before landing.
- The plan's sizing and floorplan derivations keep the figures of the runs that they name (runs 001 to
  010), and were not measured again on this database.
- Release 1.3's RTL with only the configuration handshake's repair merged showed each of the other new
  checks failing; the full bench on release 1.3's RTL fails every run on the power-up bound first.
