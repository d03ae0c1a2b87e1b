Run 019: the grade routed, its first sign-off, and its own ECO stage
===================================================================

The grade's fourth build (runs/018) went on from global route through detailed routing, the release's ECO
stage and the final stage. Sign-off then failed it on four checks, and a fifth stage of the grade's own,
``grade/csu_1100/eco.tcl``, was written against what sign-off reported.

Routing and the release's ECO stage
-----------------------------------

Detailed routing at six threads took 2,183 s and ended with 0 violations and 0 antenna violations. The
release's ECO stage then read its own extraction:

::

    corner check  clock    wns (ps)     tns (ps)    failing
    slow   max    clk          -2.7         -2.7          1
    fast   min    clk         -10.1        -65.6         16
    ECO: power recovery SL to L, 12450 swapped, 1294 back
    ECO: power recovery L to R, 10571 swapped, 1618 back
    ECO: 52 threshold swaps for setup, 0 for slew, 111 for hold
    ECO: 12 cells added or moved, 19611 fill cells placed anew
    ECO: router violations by pass: 21, 0
    ECO: after routing, 53 threshold swaps for setup, 50 for hold

It left -2.7 ps at the ``g_port[1]`` clock gate's enable and -4.8 ps of hold at FF on five cell-stream port
registers. The final stage was run on that database to see what sign-off makes of it.

First sign-off of the grade
---------------------------

``signoff run signoff/csu_1100.toml`` on that final database (a clean clone of 08ad93c with the grade's
files copied in) passed 22 checks, among them ``frozen`` (ports, pins, pin order and outline of release
1.3), ``bench``, ``power``, ``drc``, ``lvs``, ``equiv``, ``routing`` and ``mutants``, and failed four:

::

    FAIL  grid         6 of 7 items passed
            fail pins: 8 supply pins are on no net of their kind (global_connect ties cells that were added late): skew_buffer_14490/VDD, ...
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.022743 ns (at least 0), cell_data[99] to u_store.u_ingest.g_port[1].u_gate.u_icg/ENA; 42 of 33462 endpoints miss, by 0.2222 ns in all
    ERROR ir           0 of 1 items passed
            error run: the current of skew_buffer_14490, skew_buffer_24491, skew_buffer_34492 and 1 more cannot be counted, since their supply pins are on no supply net
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 106.62 ps (at most 60), u_proc.u_out.skid_valid_reg/CLK; 4 of 16283 pins over

Causes:

- ``grid`` and ``ir``: the tree stage marks its four skew buffers do-not-touch before any supply
  connection, and ``global_connect`` skips such cells, so their VDD and VSS stayed open.
- ``slack``: sign-off's setup was 20 ps worse than the flow's on every input port. The SDC's
  ``at_mean_arrival`` takes the register clock pin nearest the mean at every loaded corner. Sign-off loads
  one corner a session and took ``u_proc.u_hist.g_side[11].seed_y[7]_reg/CLK`` at SS (380.9 ps with the
  late derate). The flow loads both corners and reads the SDC before the parasitics, and took
  ``u_proc.u_pass2.entries[32]_reg/CLK`` (360.9 ps). On release 1.3's tree the two choices were close, and
  on the grade's they are not. Every input path, the two port clock gates' enables first, was therefore
  20 ps short of what the flow reported.
- ``clocks``: the five flops that the tree stage moved up the tree hang on ``clkbuf_2_2_0_clk_regs``, up
  to 120 um from it, and their clock edges took 100 to 157 ps at SS.

The grade's ECO stage
---------------------

``grade/csu_1100/eco.tcl`` runs between the release's ECO stage and the final stage (doc/plan.rst, "ECO
stage"). The attempts on the way:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Result
   * - 1
     - ``repair_timing -setup`` with the resizer's whole move list
     - stopped in buffering, ``[ERROR RSZ-0074] Failed to build tree from global routes``
   * - 2
     - buffering and cloning left out
     - -2.7 to +9.1 ps in the flow's own timing, 4 cells resized and 6 pin swaps. Stopped once sign-off's
       -22.7 ps showed that the flow's timing of the ports was wrong.
   * - 3 to 9
     - SDC read after the parasitics with the slow corner's reference pin, then clock buffers at the
       gates, SLVT clock buffers at the moved flops, hold buffers at the port registers; judged without
       routing (``GRADE_ECO_TRIAL``)
     - the reference made the ECO's worst setup -22.7 ps before any edit, as sign-off's. The resizer then
       reached -5.9 ps with 114 cells resized, left only the two enables, and the ports' hold fell to
       -7.7 ps once the gates' clocks came later. SLVT hold buffers in up to three steps gave +1.6 ps
       setup and +1.7 ps hold (attempt 9)
   * - 10 and 11
     - attempt 9 routed
     - stopped after routing twice by the script's own checks: supply pins of the new held buffers open
       (``FLW-0224``), then the post-route swaps refused a hold buffer that the supply step had marked
       held (``ODB-0368``). Both were script faults, fixed in the committed script.

Attempt 12, the committed script, routed clean (router violations 2, 1, 0 by the last passes) in
1,498 s:

::

    GRADE ECO: before, setup -22.7 ps, hold 2.8 ps
    GRADE ECO: u_store.u_ingest.g_port[1].u_gate.u_icg gets BUFx2_ASAP7_75t_SL, enable setup 3.0 ps
    GRADE ECO: u_store.u_ingest.g_port[0].u_gate.u_icg gets BUFx2_ASAP7_75t_SL, enable setup 7.4 ps
    GRADE ECO: u_proc.u_out.skid_valid_reg/CLK clock slew 157.2 ps, now 17.6 ps
    GRADE ECO: 54 hold buffers inserted, hold 1.7 ps, setup 1.6 ps
    GRADE ECO: 71 cells added or moved, 109 resized, 145 nets to route again
    GRADE ECO: after routing, 8 threshold swaps for setup, 8 for hold
    GRADE ECO: after, setup -18.5 ps, hold 2.1 ps

Routed and extracted, the ``g_port[1]`` enable fell back to -19.7 ps. Its AND3 took 54.9 ps where the
unrouted estimate had the resizer's pin swap at its gain, because the swapped pins' nets had no parasitics
in the old SPEF until they were routed again. Pass-1 profile accumulates (27 stages) ended at -5.0 ps.

Sign-off of the grade
---------------------

``make signoff-1100 SIGNOFF_ARGS=--record`` in a clean clone of the pending commit, with the grade's build
folder copied in, rebuilt nothing and took 2,407 s:

::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.019711 ns (at least 0), cell_data[99] to u_store.u_ingest.g_port[1].u_gate.u_icg/ENA; 9 of 33462 endpoints miss, by 0.03701 ns in all [open: ...]
    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF OPEN csu_1100 (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    idle_power_ratio 11.1% <=15% PASS
    partial_power_ratio 36.3% <=45% PASS
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 7.2% <=32% PASS
    utilization 52.2% 53+/-1% PASS
    scan_shift 0 0 PASS

Hold at FF is +2.9 ps. The grade's setup at SS is the fourth attempt on the port class to miss (runs 016
to 019), so it stays in ``signoff/pending`` with its figure, its cause and the RTL change that it needs,
and the views were built from this database. ``signoff run signoff/csu_1100.toml --release`` was not run,
because an open item fails it. ``signoff lock`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (run 015)
     - First sign-off (release ECO only)
     - Grade ECO (final)
   * - setup at SS, sign-off
     - +20.5 ps at 1,000 ps
     - -22.7 ps, 42 endpoints
     - -19.7 ps, 9 endpoints
   * - hold at FF, sign-off
     - +4.4 ps
     - +2.8 ps
     - +2.9 ps
   * - failed checks
     - none
     - grid, ir, slack, clocks
     - slack (open)
   * - utilization, standard-cell area
     - 52.2%, 15,248.6 um²
     - 52.2%
     - 52.2%, 15,257.2 um²
   * - SLVT share
     - 3.1%
     - not measured
     - 7.2%
   * - full load, TT
     - 25.430 mW
     - not measured
     - 28.204 mW (7.486 clock, 8.275 registers, 12.443 logic)

Area by kind against release 1.3 (``make csu_1100-area``), final databases:

::

    clock buffers                    1796      495.3     1825      504.4      +9.1
    hold buffers                     3465      330.3     3366      319.2     -11.1
    other buffers and inverters     19102     1261.8    19243     1296.0     +34.2
    logic                           62731     6993.4    62491     6969.7     -23.7
    AREA placement utilization 49.8% against 49.9%, -26.8 um2 of cells
    AREA global-route utilization 52.2% against 52.2%, +14.3 um2 of cells
    AREA final utilization 52.2% against 52.2%, +8.5 um2 of cells

``make csu_1100-views`` read every view back, none failed. Its flat timing gives -19.9 ps at SS and
+2.4 ps at FF. The grade's layout picture is ``doc/csu_1100_layout.png``.

What failed or went unchecked
-----------------------------

- The first ``make signoff SIGNOFF_ARGS=--record`` from an empty build folder (clean clone of 08ad93c)
  lost release 1.2's ECO stage to the kernel's out-of-memory kill (exit 137), with the grade's ECO and a
  sign-off running beside it. It was stopped, and no complete run from an empty folder was made for
  release 1.4. The two detailed routes of the side-by-side builds need about 20 GB each.
- A second make started in the same build folder while another ran raced on a stamp and began to
  rebuild the grade from placement. It was stopped and the folder restored from the clean clone's copy.
- Release 1.2 and ECO 1 were not signed off again in this run. Their figures are those of run 018.
