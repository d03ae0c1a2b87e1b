013 Trial: BUFx8 root buffer to the final database
=================================================

Run 013 is a trial, not a release. It takes trial E of runs/011 (the tree's root buffer ``BUFx8`` in place
of ``BUFx16f``) through detailed routing and the ECO, so as to measure at full load what runs/011 had only
estimated from the tree database, and to see whether it meets release 1.2's two targets. It starts from
run 012's stitched placement (``3_scan.odb``) with release 1.2's flow (82ac11d). The one change is
``-root_buf BUFx8_ASAP7_75t_L`` in ``flow/cts.tcl``, which was not committed. Four threads, detailed
routing at eight.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk / hclk, SS
     - Hold clk / hclk, FF
     - Hold buffers (instances)
     - Utilization
   * - tree
     - -32.7 / +713.6
     - +8.0 / +8.7
     - 2,594
     - 51.6%
   * - global route (overflow 0)
     - +11.0 / +699.0
     - +8.0 / +8.6
     - 2,970
     - 51.7%
   * - detailed route, extracted
     - +16.5 / +773.7
     - -11.9 / +8.5
     -
     -
   * - ECO and final
     - +20.2 / +615.7
     - +5.3 / +8.5
     - 2,976
     - 51.7%

The ECO printed::

    ECO: power recovery SL to L, 15856 swapped, 1210 back
    ECO: power recovery L to R, 14931 swapped, 3878 back
    ECO: 25699 threshold swaps for power, setup 17.6 ps
    ECO: 2 threshold swaps for setup, 0 for slew, 0 for hold
    ECO: after swaps, setup 20.2 ps, hold -11.9 ps, 0 slew and capacitance violations
    ECO: router violations by pass: 14, 0

Setup before the ECO was 16.5 ps, under the 20 ps floor, so each step was held only to its start, and the
LVT to RVT step stood, with 3,878 of its 14,931 swaps reverted. In run 012 the start was 25.5 ps and that
step was undone at 19.7 ps.

The final database holds 103,048 cells (run 012: 103,568), 2.9% SLVT, at 51.7% utilization. The
registers on ``clk`` see the clock 325.4 to 410.7 ps after the pin at SS (mean 375.5, spread 85.4 ps;
run 012: 368.5 and 70.7 ps).

Figures against release 1.2's targets
-------------------------------------

``scripts/hold_buffers.tcl`` on the final database::

    hold_buffers 2976 <=3000 PASS

1,527 of them serve SRAM inputs (546 pins), 804 register D pins, 633 scan SI pins and 12 reach no
endpoint within eight levels.

``scripts/power_report.sh build/csu/final.odb build/csu/final_slow.spef``, as in run 008 and run 012::

    group (mW)                                 internal  switching    leakage      total
    clock tree and clock gates                    2.421      2.714      0.007      5.143
    registers                                     6.699      0.856      0.046      7.601
    combinational logic                           4.424      6.545      0.054     11.023
    standard cells                               13.545     10.114      0.107     23.766
    full_load_power 23.766 mW <=24.69 mW PASS
    idle_power_ratio 9.0% <=15% PASS
    partial_power_ratio 34.5% <=45% PASS

The clock tree and gates draw 5.14 mW against run 012's 6.67. Both of release 1.2's targets are met here.
``scripts/utilization.tcl`` on the same database::

    utilization 51.7% 53+/-1% FAIL

The utilization target, which release 1.2 keeps, allows 53% within one point, so this layout cannot be a
release on the frozen outline. The conflict that runs/012 describes is measured here: the power and
hold-buffer targets are met together only by a tree that takes 1.3 points of utilization out.

Not checked
-----------

Sign-off, the views and the project's other checks were not run on this database.
