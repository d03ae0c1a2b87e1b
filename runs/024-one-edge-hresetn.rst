Run 024: release 1.8's reads after a one-edge ``hresetn`` pulse, and its working layout
=====================================================================================

An ``hresetn`` pulse that spans a single ``hclk`` edge leaves the synchronized reset low only at the edge
that ends the data phase of the first access after the release. That edge is the registers' one reset
load, so a read in that access showed every configuration register's old value, and the status
handshake's loaded flag still passed the status registers' values from before the reset (design review,
row R10). Longer pulses load the registers before the first access and were read correctly.

Cause and fix
-------------

``csu_ahb_regs`` takes the read data from the data phase. While the synchronized reset is low, the read
now shows the configuration reset values, and the status registers read 0 (ad4f678). The registers, their
gate enables and the handshakes are unchanged, and ``hresetn`` enters no new path.

The ``fabric_reset`` run ends with twelve one-edge pulses under traffic. Before each, every setting is
written away from its reset value, or the status register to be read is seen nonzero after a status
transfer. Each of the six settings and each of the six status registers is then read in the first
``hclk`` cycle after a pulse. On release 1.7's RTL the run fails with twelve errors:

::

    BENCH FAIL cycle 44180: CTRL reads 00000003 in the first hclk cycle after a one-edge hresetn pulse, expected 00000001
    BENCH FAIL cycle 45970: STATUS reads 03020008 in the first hclk cycle after a one-edge hresetn pulse, expected 00000000
    BENCH FAIL fabric_reset: 12 errors

With the fix all sixteen bench items pass, the other eleven runs print the same lines as before, and the
run adds:

::

    one-edge hresetn: 12 registers read in the first hclk cycle after, 96 clusters under the reset values
    counters one-edge hresetn: dropped 1 no_slot 1 truncated 1 clusters 3387 records 4682

The ``CTRL`` read-back fault patch follows the changed read line.

Layout
------

Release 1.8 was laid out from synthesis with release 1.7's settings in a working build folder, stage by
stage at eight threads, and checked there with ``signoff run`` and the own checks. Each time that
layout failed, the flow was mended and the stages from the changed one were run again. The release
command, ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13 SIGNOFF_ARGS=--record`` from an empty build folder
in a clean clone, was started four times along the way, at ad4f678, 41afc2d, a24f454 and ac90494. Each
start was stopped once the working layout had shown that it would fail, and its build folder was
discarded. The run at the last
commit, 8dafc6e, was not started, because it takes about 2 hours 50 minutes and did not fit in the session.

The working layout showed these faults, in this order:

- At ad4f678 the slew stage stopped with ``invalid command name "NULL"``. It buffered pins of
  ``clknet_3_4_0_u_store.u_banks.g_bank[2].g_entry[1].entry_clk`` and then looked the net up by name,
  which odb keeps escaped. The stage now keeps the nets as objects (41afc2d).
- At 41afc2d the own checks counted 3,037 hold buffers against the own target of 3,000.
  ``signoff/pending`` lists ``hold_buffers`` since a24f454, so that ``make signoff`` reports it as open.
  No flow change for it was tried.
- At a24f454 sign-off's ``clocks`` check failed. The slew stage had moved six record port registers
  behind a new buffer in series, which put four of them more than 50 ps after the mean clock arrival:

  ::

      fail port_skew/func/SS/clk: 0.051914 ns (at most 0.05), u_proc.record_credit_reg/CLK at 0.4206, mean 0.3687; 4 of 335 port registers over

  Where the driver is a buffer, the stage now places a twin of it on the same input net at the pins, so
  they keep the tree's depth (3aa058a).
- At 3aa058a the twin made four flops of a list bank entry earlier after the ECO stage's last hold
  repair, and sign-off's ``slack`` check failed:

  ::

      fail hold/func/FF: -0.001278 ns (at least 0), u_store.u_banks.g_bank[2].entries[265]_reg/QN to u_store.u_banks.g_bank[2].entries[266]_reg/SI; 2 of 33787 endpoints miss

  The slew stage now runs on the routed database ahead of the ECO stage, which repairs setup and hold on
  its result (ac90494).
- At ac90494 the slew stage's detailed route stopped on a pin without an access point,
  ``u_store.g_pass[9].stored[48]_reg/SE``, which the ECO stage had routed again in its second attempt in
  the old order. The slew stage now lists such a cell and runs again, as the ECO stage does (8dafc6e).

The working layout at 8dafc6e, against release 1.7's signed-off layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.7 (run 022)
     - Release 1.8, working layout
   * - synthesis, cells without macros
     - 97,613
     - 97,669
   * - placement, setup at SS / hold at FF
     - +13.5 / +9.8 ps, 50.3%
     - +18.4 / +9.8 ps, 50.4%
   * - tree stage, before its repair
     - -235.7 ps, 687 endpoints
     - -148.8 ps, 739 endpoints
   * - global route
     - +13.7 / +8.0 ps, 52.4%, overflow 0
     - +12.9 / +8.1 ps, 52.5%, overflow 0
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0 violations, 0 antenna violations
   * - slew stage
     - 2 flavour swaps, 2 buffers in series, 51.40 ps at TT
     - 3 flavour swaps, 2 twin buffers, 59.65 ps at TT, router passes 86, 3, 2, 0
   * - ECO stage (extracted)
     - +2.4 / -1.9 ps before, +20.4 / +5.2 ps after
     - +9.2 / -5.5 ps before, +20.2 / +5.4 ps after, one attempt
   * - final, setup at SS / hold at FF
     - +17.1 / +5.1 ps
     - +20.2 / +5.4 ps
   * - cells, standard-cell area, SLVT share
     - 103,789, 15,322.7 um², 2.4%
     - 104,067, 15,363.6 um², 14.9%
   * - hold buffers
     - 2,851
     - 3,040 (1,590 on SRAM inputs, 812 on register D pins, 638 on scan SI pins)

::

    ECO: power recovery SL to L left setup at 9.2 ps and is undone
    ECO: power recovery L to R left setup at 9.1 ps and is undone
    ECO: after swaps, setup 20.2 ps, hold -2.3 ps, 0 slew and capacitance violations
    ECO: 28 cells changed master, 14 cells added, 28 nets routed again

The ECO stage's power recovery started from 9.2 ps, the worst setup slack of the routed database, and both
of its steps ended less than 0.1 ps below it, so both were undone and 14.9% of the cells stay SLVT. In run
022 the stage started from 2.4 ps and kept 13,666 swaps.

``signoff run`` on the working layout, without the checks of the RTL and bench, gave:

::

    PASS  slack        36 of 36 items passed, 489 s
    PASS  clocks       16 of 16 items passed, 1473 s
    PASS  gatesim      24 of 24 items passed, 1589 s
    PASS  drc          3 of 3 items passed, 1772 s
    PASS  ir           2 of 2 items passed, 1828 s

Every other item that it ran passed too (placement, size, structure, grid, crossings, equiv, lvs,
parasitics, electrical, corners, macros, exceptions, constrained, sdc, routing and power), and frozen,
rebuilt, antenna and levels were not applicable. ``rtl`` passed with 10 of 51,001 compare points resting
on 20,000 random cycles (8 on release 1.7's layout). ``goals`` could not judge throughput, because its
figure comes from the bench, which this run left out:

::

    ERROR goals        2 of 3 items passed, 0 s
            error bench_cells_per_cycle: this run measured no figure bench_cells_per_cycle
    figures: synth_cells=97669 ... power_mw=49.187 period_ns=1 setup_slack_ns=0.018405 hold_slack_ns=0.00545

Sign-off reads setup at +18.4 ps and hold at +5.45 ps, with 49.187 mW for the IR analysis.

The bench, coverage, mutant and fault checks ran on ad4f678's RTL and bench, all passed (16 of 16 bench
items, faults 14 of 14), and the bench figures are release 1.7's: throughput 2.00, 1.083 and 1.958 cells
per cycle, latency 36, 36, 43, 64 and 290 cycles. The one surviving mutant is the known one (the split's
decision-queue entry 0 clocked on the falling edge). The own checks on the working layout gave:

::

    reset_xcheck: PASS on build/csu/final.v
    scan_shift 0 0 PASS
    idle_power_ratio 11.6% <=15% PASS
    partial_power_ratio 36.5% <=45% PASS
    full_load_power 25.654 mW <=24.69 mW FAIL
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 14.9% <=32% PASS
    utilization 52.5% 53+/-1% PASS
    hold_buffers 3040 <=3000 FAIL

``full_load_power`` (6.743 clock tree and gates, 7.615 registers, 11.296 logic) and ``hold_buffers`` are
listed in ``signoff/pending``. ``hresetn_paths`` and ``reset_xcheck_synth`` passed on the same RTL's
synthesis at ad4f678 (246 enables, 20 handshake flops).

``.ci/run`` with an empty HOME passed on a clean clone of a24f454 in 7 minutes 51 seconds and of 8dafc6e in
10 minutes 54 seconds, each with the working layout's stages beside it.

What failed or went unchecked
-----------------------------

- Release 1.8 is not signed off. One unattended ``make signoff`` from an empty build folder in a clean
  clone of 8dafc6e, which the release needs, was not run. The working layout is not that run: its stages
  ran in several commands, and the ``hresetn_paths``, ``reset_xcheck_synth`` and ``lock`` results come from
  earlier commits with the same RTL.
- ``hold_buffers`` misses its own target by 40 and is listed in ``signoff/pending``. No flow change for
  it was tried.
- The ECO stage's power recovery was undone on a loss of less than 0.1 ps (weaknesses). No change to it
  was tried.
- ``make views input-hold picture`` was run on the first working layout at 41afc2d only, where all 26
  read-back items passed. It was not run on the layout at 8dafc6e, so the integration notes keep release
  1.7's figures.
