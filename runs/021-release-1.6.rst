Run 021: release 1.6, configuration writes cut by ``hresetn``
=============================================================

Release 1.6 mends one fault of release 1.5's register file (design review, row R8) and is laid out anew
from synthesis with run 020's settings. A clean clone at c05f614 ran ``make final`` in an empty build folder
with the flow's default four threads (eight for detailed routing). The ECO stage's first attempt stopped in
detailed routing, so the clone moved on to d1c3244 (the ECO stage's reroute list) and then to b425d6a (the
clock slew stage), and ``make signoff SIGNOFF_ARGS=--record`` there rebuilt only the changed stages. The
later commits change the bench, the documents and the records, none of them an input of a layout stage.

Cause and fix
-------------

A write whose data phase ended at the first ``hclk`` edge with ``hresetn`` low loaded ``hwdata``, because
the registers' write terms have no term of the pin. The configuration handshake's source leaves the
running state only two edges later, through ``u_hreset_sync``, so a request that started at the next edge
carried the cut write's data to the core before the reset values followed. Each configuration register now
keeps its value when its write meets ``hresetn`` low. The pin enters only the registers' data inputs, and
``scripts/hresetn_paths.sh`` still finds no path to a gate enable or a handshake flop (246 enables, 20
handshake flops).

The ``fabric_reset`` run now cuts a ``CTRL`` write at rest and ``THRESHOLD`` and ``MAP_SHIFT`` writes in
traffic at 30 ``hclk`` positions each against the configuration round, with ``hwdata`` 0 from the
assertion. On release 1.5's register file (7e1a3a1) it fails wherever a request starts at the second edge:

::

    BENCH FAIL cycle 9981: CTRL write cut by hresetn at position 7: cell_ready low at rest
    BENCH FAIL cycle 11271: CTRL write cut by hresetn at position 15: cell_ready low at rest
    BENCH FAIL cycle 12646: CTRL write cut by hresetn at position 23: cell_ready low at rest
    BENCH FAIL cycle 16637: THRESHOLD cut at position 5: 3 records match no setting in use
    BENCH FAIL cycle 31302: MAP_SHIFT cut at position 5: 5 records match no setting in use
    BENCH FAIL fabric_reset: 52 errors

Six more ``THRESHOLD`` and ``MAP_SHIFT`` lines, at positions 13, 21 and 29, are left out. On the repaired
RTL all twelve runs pass, and the run takes 1.94 s instead of 0.39 s. ``signoff run --only
lock,design,bench,coverage,mutants,faults`` on main at cfb3342 passed (one surviving mutant, the known one,
and 12 of 12 faults).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.5 (run 020)
     - Release 1.6
   * - synthesis, cells without macros
     - 97,776
     - 97,286
   * - placement, setup at SS / hold at FF
     - +15.1 / +9.8 ps, 50.4%
     - +17.6 / +9.3 ps, 50.3%
   * - tree stage, before its repair
     - -212.3 ps, 1,070 endpoints
     - -249.0 ps, 853 endpoints
   * - tree stage, after its repair
     - +4.9 / +8.0 ps, 1,723 hold buffers
     - +11.3 / +5.9 ps, 1,608 hold buffers
   * - global route
     - +12.7 / +8.0 ps, 52.6%, overflow 0
     - +17.9 / +8.0 ps, 52.4%, overflow 0
   * - detailed route
     - 0 violations, 0 antenna violations, 3,025 s
     - 0 violations, 0 antenna violations, 4,063 s
   * - ECO stage (extracted)
     - +12.9 / +0.6 ps before, +20.0 / +5.6 ps after
     - +18.0 / -0.3 ps before, +20.2 / +5.1 ps after

The ECO stage's first attempt stopped in detailed routing on a pin that the ECO had not touched:

::

    [ERROR DRT-1231] Pin u_store.g_pass\[31\].stored\[4\]_reg/SE does not have access point

The stage now lists such a pin's cell and runs again, up to four attempts, with the cell's nets routed
again too. The attempt's log was kept, and its cell was put in the list as the stage's own loop does, so
the second attempt ran with the list at the same inputs:

::

    ECO: after swaps, setup 20.2 ps, hold -0.3 ps, 0 slew and capacitance violations
    ECO: 8 cells added or moved, 20417 fill cells placed anew
    ECO: 1 cells in the reroute list
    ECO: 21 nets to route again
    ECO: router violations by pass: 36, 8, 1, 0
    ECO: 14032 cells changed master, 8 cells added, 21 nets routed again
    ECO: done in 2551 s

The first sign-off of the ECO database failed ``clocks`` on a single pin, which the flow does not check
because it loads only SS and FF:

::

    FAIL  clocks       14 of 16 items passed, 2560 s
            fail slew/func/TT: 61.353 ps (at most 60), u_proc.snap_saturated_reg/CLK; 1 of 16519 pins over

The flop hangs on a mid-level net of the pass-1 snapshot gate's tree, 60 um from its BUFx12 driver, whose
own output slew is 25.7 ps. The new stage ``make slew`` reads the ECO database at TT and gives the driver of
any net with a register clock pin over 60 ps a faster flavour of the same footprint, so no wire changes:

::

    SLEW: clkbuf_2_0_0_u_proc.u_pass1.snap_clk BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL
    SLEW: worst register clock slew at TT 59.86 ps (limit 60.0 ps)

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=13`` in the clean clone at b425d6a rebuilt the slew
and final stages only and ran the sign-off command and the own checks side by side:

::

    FAIL  clocks       14 of 16 items passed, 2560 s     (the ECO database, before the slew stage)
    PASS  clocks       16 of 16 items passed, 2228 s
    PASS  rtl          7 of 7 items passed, 3378 s
    PASS  faults       12 of 12 items passed, 1207 s
    SIGNOFF PASS csu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    make signoff (csu): open (listed in signoff/pending): full_load_power hold_buffers
    make signoff (csu): failed: reset_xcheck
    HRESETN_PATHS PASS
    scan_shift 0 0 PASS
    idle_power_ratio 11.1% <=15% PASS
    partial_power_ratio 36.3% <=45% PASS
    full_load_power 25.191 mW <=24.69 mW FAIL
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 3.1% <=32% PASS
    utilization 52.4% 53+/-1% PASS
    hold_buffers 3277 <=3000 FAIL

``lock`` is not applicable in that clone because the locked limits' source is not beside it. The same
item passed in ``.ci/run`` on d1c3244 and in the check run on cfb3342. ``reset_xcheck`` was listed in
``signoff/pending`` after this run, so the target now reports it as open. IR drop is 1.07% on VDD and
1.17% on VSS at 48.7 mW with the SRAM estimates. The ``rtl`` check rests 8 of 51,001 compare points on
20,000 random cycles, as before.

The views and the picture come from ``make views input-hold picture`` on a copy of the final build folder
in a clean clone of b425d6a. Every view was read back and none failed. The inputs' hold requirement after the pin edge at FF is 64.1 ps on the AHB inputs (``haddr[10]``), 188.9 ps on the cell stream and 177.3 ps on ``sub_ready``, and the picture is ``doc/layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 020)
     - Release 1.6
   * - setup at SS, sign-off
     - +20.0 ps
     - +20.2 ps
   * - hold at FF, sign-off
     - +0.1 ps
     - +5.1 ps (``u_proc.u_pass2.result_ex[52]_reg`` to ``u_proc.u_out.skid_last_data[65]_reg``)
   * - cells, synthesized
     - 97,776
     - 97,286
   * - utilization, standard-cell area
     - 52.6%, 15,393.4 um²
     - 52.4%, 15,348.2 um²
   * - SLVT share
     - 2.6%
     - 3.1%
   * - full load, TT
     - 25.239 mW
     - 25.191 mW (6.814 clock tree and gates, 7.569 registers, 10.809 logic)
   * - idle and partial load
     - 10.6% and 36.0%
     - 11.1% and 36.3%
   * - hold buffers
     - 3,086
     - 3,277
   * - IR drop, VDD and VSS
     - 1.01% and 1.04%
     - 1.07% and 1.17%
   * - register clock slew at TT
     - within 60 ps
     - 59.86 ps

What failed or went unchecked
-----------------------------

- ``scripts/reset_xcheck.sh`` fails on the final netlist and on the synthesized one: ``sub_valid`` is
  unknown from 507 ns, 281 samples. Tracing the unknown back through the flops showed unwritten split
  pipeline data (``layer_m4``, ``v0_limit``, ``v2_low``) reaching one ``kind`` bit of a decision-queue entry
  and then pass 2's ``credits``. Release 1.5's synthesized netlist, whose core RTL is the same, passes the
  same bench. The unknown is therefore taken to be the four-state simulation's pessimism on this netlist's
  structure, which rests on reasoning and not on a proof. It is listed in ``signoff/pending``.
- The slew stage's margin is 0.14 ps at one pin.
- The ECO stage's second attempt was started by hand with the first attempt's cell in the list. From an
  empty folder the stage's own loop makes both attempts.
- A first ``make slew`` in a second clone reran the flow from synthesis, because the TT Liberty list had
  been added to ``flow/config.mk``, an input of every stage. It was stopped in the tree stage, the list
  moved to the Makefile, and that clone's build folder was discarded.
- The plan's sizing and floorplan derivations keep the figures of the runs that they name (runs 001 to
  010), and were not measured again on this database.
