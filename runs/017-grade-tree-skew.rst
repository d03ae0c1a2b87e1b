Run 017: speed grade, useful skew in the tree stage
===================================================

The second build of the grade (d7a3830's files with the estimate fix below, which 0e096ab carries) kept run 016's synthesis, floorplan and
placement, which the stage stamps found unchanged, and ran the grade's tree stage
(``grade/csu_1100/cts.tcl``): the release's tree stage, then the useful-skew step of
``grade/csu_1100/skew.tcl``, the SLVT gate for every clock gate whose enable missed the 20 ps margin, and
a second repair. It was stopped after global routing.

Its first attempt stopped in the skew step with ``EST-0104 inconsistent parasitics state``, because the
gate swaps left the wire estimates stale before ``repair_design``. The step now estimates again after the
swaps. The release's part of the stage (2,118 s) had to run again.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk, SS (ps)
     - Failing
     - Hold clk, FF (ps)
     - Utilization
     - SLVT
   * - tree, release's part (as run 016)
     - -80.1
     - 58
     - -17.8
     - 52.0%
     - 17.2%
   * - tree, after skew, gate swaps and repair
     - -41.7
     - 47
     - -28.3
     - 52.1%
     - 17.7%
   * - global route, before repair
     - -55.2
     - 361
     - -35.9
     -
     -
   * - global route
     - -35.3
     - 17
     - -3.8
     - 52.2%
     - 18.2%

The skew step moved the pins as planned (``reports/4_cts_useful_skew.rpt``), and 43 clock gates took the
SLVT gate:

::

    pin                                                before   target    after  steps
    u_store.u_ingest.g_port[0].u_gate.u_icg/CLK        -121.1    -80.0    -85.5      3
    u_store.u_ingest.g_port[1].u_gate.u_icg/CLK        -123.0    -80.0    -88.6      3
    u_store.cell_ready_reg/CLK                           38.5      0.0    -22.3      2
    u_proc.sub_valid_reg/CLK                             48.4     20.0      8.2      2
    u_proc.u_out.skid_valid_reg/CLK                      75.8     20.0      9.7      2
    u_proc.record_credit_reg/CLK                         75.8     20.0     11.3      2

After global routing, 12 of the 13 failing endpoints (placement estimate) were accumulators of the moment
lanes, ``u_proc.u_pass2.acc_e[*]``, and one the ``g_port[1]`` gate's enable:

::

    u_proc.u_pass2.g_lane[1].u_lane.out_valid_reg/CLK     457.4  (register mean 381)
    ... 24 stages, every one SLVT ...
    u_proc.u_pass2.acc_e[44]_reg/CLK                      333.2
    slack (VIOLATED)                                      -28.0

- The lanes' ``out_valid`` flops sat 76 ps behind the register mean and the accumulators 48 ps ahead of it,
  so the 24-stage path lost 124 ps to the tree while every cell on it was already SLVT. ``out_valid`` had
  +381 ps of setup on its own input. Both lanes' flops are now moved up the tree to the mean (target 0 ps).
- The ``g_port[1]`` gate's clock pin had fallen back from -88.6 to about -105 ps. The skew buffers were
  ordinary nets to the resizer, and its ``UnbufferMove`` took some of them out as redundant (a trial on the
  tree database removed 39 buffers in one repair). The skew nets are now marked as clock nets, and each net
  and buffer is held with ``setDoNotTouch``. A trial on this run's global-route database kept all four
  remaining skew buffers through a repair and moved lane 1's ``out_valid`` from +50.4 to -11.0 ps in two
  steps.
- ``cell_ready``'s flop cannot stop at 0 ps: one step up the tree is too little and two give -22 ps, so its
  target is now -20 ps.

Utilization stayed at 52.2% with 694 cells added on global routes, and SLVT at 18.2% before the power
recovery, so the area budget of S1 was not the limit in this run.

Third build
-----------

The third build (commit 0e096ab) stopped in the skew step after the release's part of the stage (2,015 s):

::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin
    'u_store.u_ingest.g_port\[0\].u_gate.u_icg/CLK'

The step held each new net as soon as its buffer was placed, and ``insert_buffer`` refuses a held net, so
the second buffer in front of the same pin failed. The nets and buffers are now held after every move is
made. A trial of the step on run 017's global-route database, with three pins that needed two or three
moves each, placed seven buffers and kept all of them through a repair. The fourth build started from the
tree stage at 02:18 with this fix.
