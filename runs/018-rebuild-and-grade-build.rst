Run 018: release 1.2 and ECO 1 rebuilt, signed off again, and the grade's fourth build
======================================================================================

The machine was new, so the build folder was empty. Release 1.2 and ECO 1 were built again from the
committed files, and both databases were signed off again beside the grade's work.

Rebuild
-------

``make build/csu/final.odb`` at four threads (detailed routing at eight) printed run 012's figures again:
synthesis MD5 2b6506a5, stitched placement MD5 dab2e949, global route +16.0 / +7.9 ps, and the flow's final
report +20.3 ps setup and +4.7 ps hold at FF. Its ECO printed the lines that runs/012 quotes. ``make eco1``
then rebuilt ECO 1 on it (register comparison: 20 new registers, none lost or renamed; the ECO report:
worst hold 4.7 ps on registers, 0 endpoints under 5 ps).

Sign-off
--------

In a clean clone of de8592b with a copy of the two databases, ``make build/csu/final.odb eco1`` found every
layout stage unchanged and ran only ECO 1's report stage. The two sign-off targets then ran with
``SIGNOFF_ARGS=--record``. The first attempt ran both side by side while the grade's tree stage and a
trial shared the machine, and the kernel stopped ECO 1's sign-off process when memory ran out (its python
held 9.1 GB). ECO 1's target then ran again on its own. ``make signoff`` now signs off two databases at a
time.

::

    SIGNOFF PASS csu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    make signoff (csu): open (listed in signoff/pending): full_load_power hold_buffers
    SIGNOFF PASS csu_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    make signoff (csu_eco1): open (listed in signoff/pending): full_load_power hold_buffers

``lock`` had nothing to compare in the clone, which has no copy of the locked files beside it.
``signoff lock`` in the checkout passed (LOCK PASS). The record step left ``runs/signoff.csv`` unchanged,
so every recorded figure of both databases was measured again. The targets took 2,537 s (release) and
3,006 s (ECO 1, alone).

The own checks on ECO 1's database printed the figures of run 015:

::

    load         25.430       100.0%      14.135 (estimate)
    partial       9.176        36.1%      14.115 (estimate)
    idle          2.770        10.9%      14.095 (estimate)
    gating_share 98.8% >=90% PASS
    slvt_share 3.1% <=32% PASS
    utilization 52.2% 53+/-1% PASS
    operand_isolation 0 0 PASS
    scan_shift 0 0 PASS
    full_load_power 25.430 mW <=24.69 mW FAIL
    hold_buffers 3465 <=3000 FAIL

The grade
---------

The grade's fourth build (0e096ab's files with the fix of runs/017, which ec268bb carries) started from the
tree stage. It was in detailed routing when this record was written, so the grade is not signed off, and no
hand-off view or power figure of the grade exists yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk, SS (ps)
     - Failing
     - Hold clk, FF (ps)
     - Utilization
     - SLVT
   * - tree (run 017's second build)
     - -41.7
     - 47
     - -28.3
     - 52.1%
     - 17.7%
   * - tree, fourth build
     - -21.2
     - 36
     - -28.3
     - 52.1%
     - 17.3%
   * - global route (run 017's second build)
     - -35.3
     - 17
     - -3.8
     - 52.2%
     - 18.2%
   * - global route, fourth build
     - -21.0
     - 4
     - -5.2
     - 52.2%
     - 17.8%

The skew step placed every pin, with both lanes' ``out_valid`` flops now at +4.5 and -13.3 ps, and global
route overflow was 0 with 759 cells added. On the global-route database with placement estimates
(``grade/csu_1100/first_run.tcl``), one endpoint failed, the ``g_port[1]`` gate's enable at -15.0 ps, and one
cell-stream port register sat at +46.4 ps, 1 ps outside the 45.45 ps window. The accumulate paths of the
moment lanes no longer fail. Both remaining items are in the port class. The flow's ECO stage after
detailed routing swaps flavours along failing paths on extracted parasitics, and the release gained 9.5 ps
from global route to extraction (run 012). Its bench copy passed at ``clk`` 909 ps and ``hclk`` 2,500 ps
(``signoff run signoff/csu_1100.toml --only lock,design,bench``: lock 3 of 3, design 14 of 14, bench 16 of
16, 141 s), and the own power and isolation scripts passed with the grade's bench on its synthesized
netlist (load 16.305 mW, partial 32.5%, idle 4.1%, no operand change).

CI
--

``.ci/run`` on a clean clone of 0e096ab with an empty HOME passed in 20 min 26 s, while the grade's tree
stage ran beside it at four threads. Its grade part printed ``macros as reference PASS 5 macros against 5
in build/csu/3_gpl.odb, 0 differ``, ``3_gpl.odb: 0 of 21 checks failed`` and ``scan_shift 0 0 PASS`` over
the eight chains of the grade's stitched placement (2,035 to 2,036 flops each, 256 bits each, no mismatch).
The grade's synthesis and placement on four threads are most of that time.
