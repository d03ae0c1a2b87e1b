Run 022: release 1.7, pass 1's bins reset, and buffers in the clock slew stage
==============================================================================

Release 1.7 gives pass 1's bins the core reset, so that the four-state reset check passes on the
netlists, and is laid out anew from synthesis with run 021's settings. A clean clone at 4809b68, placed
beside the locked limits' source, ran ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record``
unattended from an empty build folder. It stopped in the clock slew stage, which could not mend one leaf
of the register tree with a faster flavour. The stage now buffers such pins (17b282f), and the same
command at 17b282f, in the same clone and build folder, reran the slew stage and everything after it
unattended. Every stage before it kept its stamp, so its inputs' content was unchanged. The later
commits change the documents and the records, none of them an input of a layout stage.

Cause and fix
-------------

Pass 1's bins (``profile``, ``clip`` and ``hits``) had no reset and were cleared by a select on a
cluster's first beat. In release 1.6's synthesized gates the select of one bin was merged into the adder
in a form where a four-state simulation cannot see the old value masked, so the power-up unknown passed
the clear, reached the split decision through the histogram buffer and made ``sub_valid`` unknown from
507 ns (design review, row R9). The bins now take the core reset, and their clock gate opens for it.
``scripts/reset_xcheck.sh`` on release 1.6's synthesized netlist (run 021) still fails:

::

    RESET_XCHECK FAIL at 532.0 ns: cell_ready=1 sub_valid=x
    reset_xcheck: FAIL: unknown control output or read data

On a first synthesis of the new RTL in a separate build folder it printed ``RESET_XCHECK PASS``, and
``signoff run --only design,bench`` passed with the bench figures unchanged. ``make signoff`` now runs
the check on the synthesized netlist too, as ``reset_xcheck_synth``.

Pass 2's accumulators clear the same way and keep no reset. They reach only the record's data, which the
check does not judge (weaknesses).

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.6 (run 021)
     - Release 1.7
   * - synthesis, cells without macros
     - 97,286
     - 97,613
   * - placement, setup at SS / hold at FF
     - +17.6 / +9.3 ps, 50.3%
     - +13.5 / +9.8 ps, 50.3%
   * - tree stage, before its repair
     - -249.0 ps, 853 endpoints
     - -235.7 ps, 687 endpoints
   * - tree stage, after its repair
     - +11.3 / +5.9 ps, 1,608 hold buffers
     - +3.8 / +2.4 ps, 1,691 hold buffers
   * - global route
     - +17.9 / +8.0 ps, 52.4%, overflow 0
     - +13.7 / +8.0 ps, 52.4%, overflow 0
   * - detailed route
     - 0 violations, 0 antenna violations, 4,063 s
     - 0 violations, 0 antenna violations, 3,048 s
   * - ECO stage (extracted)
     - +18.0 / -0.3 ps before, +20.2 / +5.1 ps after
     - +2.4 / -1.9 ps before, +20.4 / +5.2 ps after

The flow ran at eight threads (run 021: four, eight for detailed routing), so the stages took less time.
The ECO stage's detailed route needed one attempt:

::

    ECO: after swaps, setup 19.2 ps, hold 2.0 ps, 0 slew and capacitance violations
    ECO: 8 cells added or moved, 19445 fill cells placed anew
    ECO: 16 nets to route again
    ECO: router violations by pass: 25, 4, 3, 0
    ECO: 13666 cells changed master, 8 cells added, 16 nets routed again
    ECO: done in 2792 s

The slew stage at 4809b68 found 25 register clock pins over 60 ps at TT. Twenty-four hang on one leaf of
the register tree, ``clknet_4_12__leaf_clk_regs``: a level-4 buffer of the tree (BUFx16f at x = 125 um)
drives 24 flops of ``u_hist``, ``u_pass1`` and ``u_split`` that sit 25 to 36 um east of it, and its own
output slew is 8.8 ps. The wire, not the driver, gives 75 to 100 ps at the flops, so the SLVT flavour
took them down by 1 ps only, and the stage stopped:

::

    round 2  u_proc.u_split.fire_reg/CLK                                    99.2 ps
    [ERROR FLW-0072] no faster flavour of BUFx16f_ASAP7_75t_SL for clkbuf_4_12__f_clk_regs

The stage now gives the pins that the swaps leave a buffer of the driver's type at their centre, placed
with every other cell locked, and routes and extracts the two nets again:

::

    SLEW: buffer 0 BUFx16f_ASAP7_75t_SL at (156.47, 89.89) um for 24 pins of clknet_4_12__leaf_clk_regs
    SLEW: buffer 1 BUFx12_ASAP7_75t_SL at (234.31, 117.18) um for 1 pins of clknet_2_2_0_u_proc.u_pass1.bins_clk
    SLEW: router violations by pass: 42, 2, 1, 0
    SLEW: 2 flavour swaps, 2 buffers; worst register clock slew at TT 51.40 ps (limit 60.0 ps)

A trial of the stage on a copy of the ECO database, timed at SS and FF on its extraction, read setup
+17.1 ps and hold +5.1 ps. The 25 buffered flops kept at least 15.1 ps of hold and 50.3 ps of setup on
the paths to and from them.

Sign-off
--------

The second ``make signoff`` (at 17b282f) reran the slew and final stages and ran the sign-off command and
the own checks side by side:

::

    PASS  clocks       16 of 16 items passed, 2291 s
    PASS  rtl          7 of 7 items passed, 3009 s
    PASS  faults       12 of 12 items passed, 976 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff (csu): open (listed in signoff/pending): full_load_power
    HRESETN_PATHS PASS
    reset_xcheck: PASS on build/csu/final.v
    reset_xcheck: PASS on build/csu/1_synth.v
    scan_shift 0 0 PASS
    idle_power_ratio 11.4% <=15% PASS
    partial_power_ratio 36.5% <=45% PASS
    full_load_power 25.300 mW <=24.69 mW FAIL
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 2.4% <=32% PASS
    utilization 52.4% 53+/-1% PASS
    hold_buffers 2851 <=3000 PASS

``lock`` ran and passed, because the clone lay beside the locked limits' source. ``hold_buffers`` now
meets its target, so its ``signoff/pending`` row is gone. IR drop is 1.03% on VDD and 1.08% on VSS at
48.8 mW with the SRAM estimates. The ``rtl`` check rests 8 of 51,001 compare points on 20,000 random
cycles, as before. The one surviving mutant is the known one (the split's decision-queue entry 0 clocked
on the falling edge).

The views and the picture come from ``make views input-hold picture NUM_THREADS=8`` on a copy of the
final build folder in a second clone of 17b282f, which rebuilt no stage. All 26 read-back items passed.
The inputs' hold requirement after the pin edge at FF is 74.9 ps on the AHB inputs (``haddr[10]``), 194.1
ps on the cell stream (``cell_data[49]``) and 164.6 ps on ``sub_ready``. The picture is
``doc/layout.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 021)
     - Release 1.7
   * - setup at SS, sign-off
     - +20.2 ps
     - +17.1 ps (``u_proc.u_pass1.s3_e_ab[3]_reg`` to ``u_proc.u_pass1.profile[332]_reg``)
   * - hold at FF, sign-off
     - +5.1 ps
     - +5.1 ps (``u_proc.u_pass1.profile[362]_reg`` to ``u_proc.snapshot[638]_reg/SI``)
   * - ``hclk`` setup at SS
     - +599.5 ps
     - +720.1 ps (``hresetn`` to ``u_regs.write_pending_reg``)
   * - cells, synthesized
     - 97,286
     - 97,613
   * - utilization, standard-cell area
     - 52.4%, 15,348.2 um²
     - 52.4%, 15,322.7 um²
   * - SLVT share
     - 3.1%
     - 2.4%
   * - full load, TT
     - 25.191 mW
     - 25.300 mW (6.854 clock tree and gates, 7.636 registers, 10.811 logic)
   * - idle and partial load
     - 11.1% and 36.3%
     - 11.4% and 36.5%
   * - hold buffers
     - 3,277
     - 2,851 (1,532 on 584 SRAM inputs, 647 on register D pins, 672 on scan SI pins)
   * - IR drop, VDD and VSS
     - 1.07% and 1.17%
     - 1.03% and 1.08%
   * - register clock slew at TT
     - 59.86 ps
     - 51.40 ps
   * - mean clock arrival, ``clk`` at SS and FF
     - 362.8 and 214.9 ps
     - 368.4 and 218.3 ps
   * - scan chain wire, before and after the reorder
     - 49.2 and 52.0 mm
     - 48.4 and 51.6 mm

``.ci/run`` with an empty HOME passed on a clean clone of 4809b68 in 14 minutes 55 seconds (with the
layout beside it) and on 17b282f in 19 minutes 8 seconds (with the sign-off and the views beside it).

What failed or went unchecked
-----------------------------

- The database did not come from one unattended run that started from an empty build folder at the
  release commit. That run was at 4809b68 and stopped in the slew stage. The command at 17b282f used that
  run's stages up to the ECO stage, whose stamps showed unchanged inputs. A run from an empty folder at
  17b282f was not made.
- The slew stage moves the clock arrival of the flops that it buffers after the ECO stage's last timing
  repair. Here ``u_proc.u_split.fire_reg`` has the latest network latency of the final clock report
  (442.5 ps at SS), and sign-off passed, but the stage itself does not time SS or FF.
- Pass 2's accumulators keep no reset and clear by a select. They reach only record data, which
  ``reset_xcheck`` does not judge.
- The plan's sizing and floorplan derivations keep the figures of the runs that they name (runs 001 to
  010), and were not measured again on this database.
