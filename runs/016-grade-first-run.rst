Run 016: speed grade, first run and the release flow at 909 ps
===============================================================

Two runs decided how the 1.1 GHz grade (doc/plan.rst, "Speed grade ``csu_1100``") is laid out. Both ran on
databases built in this session from an empty build
folder: release 1.2's (``make build/csu/final.odb``, which printed run 012's figures again, setup +20.3 ps
and hold +4.7 ps in the flow's final report, synthesis MD5 2b6506a5, stitched placement MD5 dab2e949) and
ECO 1's on it (``make eco1``, ECO report: worst hold 4.7 ps on registers, 0 endpoints under 5 ps).

Release 1.3 timed at 909 ps
---------------------------

``make csu_1100-first-run`` times release 1.3's final database with ``constraints/csu_1100_func.sdc`` and
its own SS parasitics, and sorts every endpoint under 0 ps by path class (``grade/csu_1100/first_run.tcl``,
67 s). Every class but the crossings misses, and each by about the same amount, since release 1.3's power
recovery left every cell with more than 60 ps of slack in a slower flavour.

::

    class              endpoints worst (ps)   total (ps)
    port paths               100      -40.7      -2235.3
    list walk                223      -55.6      -4939.3
    pass-1 accumulate        793      -70.5     -26671.6
    split decision           617      -70.3     -18456.8
    moment lanes             674      -69.6     -18236.1
    control                  737      -56.4     -16655.4
    clock gates               72      -70.5      -2499.0
    crossings                  0          -          0.0
    all                     3216                -89693.5

The worst register-to-register paths have 20 to 23 stages with 86 to 99% of their delay in cells, so a
faster flavour on the cone moves them as a whole. The port paths differ: the cell-stream port clock gates
(``u_store.u_ingest.g_port[*].u_gate``) take their enables from ``cell_valid`` and ``cell_data[99]``
through two cells, and ``cell_ready`` leaves its flop through four.

The ``clocks`` item's window for registers on port paths is the larger of 5% of the period and 30 ps, so
45.45 ps at 909 ps. On release 1.3's tree every port register lies inside it:

::

    clk, mean arrival 368.9; window +-45.5 at 909 ps and +-50.0 at the release's 1000 ps
    ports                registers      min     mean      max   outside   release
    cell stream                101    -15.5     -8.2     25.9         0         0
    scan                        15    -22.3     -2.4     14.3         0         0
    subcluster records         219    -12.4     -7.8     31.1         0         0

Release flow at 909 ps
----------------------

The first build of the grade ran the release's stages unchanged with the grade's SDC (``make csu_1100``
with the settings of d7a3830 less its tree-stage lines, so the tree stage was the release's own). Synthesis gave 96,166
cells against the ceiling of 104,000, the same count as ECO 1's patched copy. The build was stopped after
global routing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk, SS (ps)
     - Failing
     - Hold clk, FF (ps)
     - Utilization
     - SLVT
   * - placement (ideal clocks)
     - -11.3
     - 30
     - +9.3
     - 49.8%
     - 17.3%
   * - tree, before repair
     - -255.8
     - 2,085
     - -50.2
     -
     -
   * - tree
     - -80.1
     - 58
     - -17.8
     - 52.0%
     - 17.2%
   * - global route, before repair
     - -75.3
     - 551
     - -23.8
     -
     -
   * - global route
     - -72.6
     - 34
     - +5.6
     - 52.2%
     - 17.7%

The repair closed everything but the port class. The worst path after global routing was the cell-stream
gate's enable:

::

    cell_data[99] (in)                          1056.84
    input277/Y (BUFx12f_ASAP7_75t_SL)     19.48  1076.32
    _167842_/Y (AND3x4_ASAP7_75t_SL)      50.15  1126.48
    u_store.u_ingest.g_port[1].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  1132.75
    clock network delay (propagated)     241.16  (register mean 400.66)
    library setup time                   -67.50
    slack (VIOLATED)                     -80.09

The input settles 650 ps after the register mean, and the gate's clock pin sits 160 ps ahead of it with a
67.5 ps setup, so no data path could meet it. The gate is barred from the resizer with every ICG, so it
kept its RVT flavour. ``cell_ready``'s flop sat 57 ps behind the output's reference, and three
subcluster-record flops (``sub_valid``, ``skid_valid``, ``record_credit``) 48 ps behind the mean, outside the
45.45 ps window.

What followed
-------------

The grade's tree stage (``grade/csu_1100/cts.tcl``) runs the release's, then moves the two gates' clock pins
40 ps later with BUFx4 buffers, moves the four late flops up the tree, gives the SLVT gate to each clock
gate whose enable misses the 20 ps margin, and repairs again. On this build's tree database, a trial of the
skew step with the repair but without the gate swap left -35.4 ps at the same enable; the SLVT gate gave it
+6.2 ps before any repair. Every port register then lay inside the window (cell stream up to +43.5 ps).
