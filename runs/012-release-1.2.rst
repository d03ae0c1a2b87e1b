012 Release 1.2: recovery on the frozen outline
==============================================

Run 012 built the block from an empty build folder with the flow of release 1.2 (commit 2066dae): the same
RTL, testbench, functional SDC and outline as run 008, with the hold repair, clock tree, scan order and
ECO changes that runs/010 and runs/011 led to. It is the layout of release 1.2. "Before" below means run
008's final database, as rebuilt in runs/009.

What changed in the flow
------------------------

- Hold repair (``repair_hold`` in ``flow/setup.tcl``) runs in two passes after the tree and at global route: first every
  endpoint but the scan inputs to a margin of 13 ps, with 12 ps more on the SRAM clock pins (20 ps of
  uncertainty there in place of 8), then the scan inputs to 8 ps. The margins are the ECO's 5 ps plus the
  95th percentile of the hold that each endpoint class lost between global route and the final database in
  run 008 (runs/010). Global route used to repair everything to 15 ps.
- The SRAM clock chains are built to land on the registers' mean arrival as it stands after each change,
  up to three length corrections, with taps kept within 80 um. The histogram buffer is asked to arrive
  60 ps early, the banks at the mean.
- The scan chains are reordered after the tree: within each 16 um stretch, the runs of one clock gate go in
  falling order of their clock arrival at FF (``reports/4_cts_scan_order.rpt``).
- ``scan_en`` has one port buffer (``scan_en_port_buffer``), so the block's own shift SDC can hold the scan
  flops' SE pins at 1, as the delivered one does.
- The ECO swaps combinational cells with 60 ps of setup or more to a slower flavour for power, SLVT to LVT
  and then LVT to RVT, reverts the cells on paths below 20 ps for up to 20 rounds, and undoes a step that
  leaves setup below 20 ps, or below its own start where that was lower.

Build
-----

``make final`` at four threads (detailed routing at eight) from an empty build folder. Synthesis wrote
run 008's netlist again (``1_synth.v``, MD5 2b6506a5), and the stitched placement is run 008's
(``3_scan.odb``, MD5 dab2e949), since nothing before the tree stage changed. Synthesis to the stitched
placement took 14 minutes, the tree stage 893 s, global route 613 s, detailed routing 1,801 s, the ECO
1,543 s and the final stage 3 minutes: 1 h 39 min in all. An earlier build of 2066dae, on a machine that
was then replaced, printed the same stage figures and ECO lines (runs/011 quotes its tree stage); its
database was lost before sign-off, and every figure here is from this build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk / hclk, SS
     - Hold clk / hclk, FF
     - Cells
     - Utilization
   * - placement
     - +0.8 / +756.4
     - +9.8 / +15.0
     -
     -
   * - tree, before repair
     - -134.0 / +767.8
     - -40.6 / -16.5
     -
     -
   * - tree
     - -8.8 / +767.8
     - +8.0 / +8.7
     - 103,029
     - 52.1%
   * - global route, before repair
     - -61.9 / +760.2
     - -9.3 / +6.0
     -
     -
   * - global route (overflow 0)
     - +16.0 / +760.2
     - +7.9 / +8.4
     - 103,560
     - 52.2%
   * - detailed route, extracted, before the ECO
     - +25.5 / +805.1
     - -10.5 / +4.0
     - 103,560
     - 52.2%
   * - ECO and final
     - +20.3 / +755.2
     - +4.7 / +7.1
     - 103,568
     - 52.2%

Slack is in ps, from the flow's own reports (``reports/*_timing.rpt``). The tree stage's setup repair
reached +20.1 ps, and its hold passes then left three paths at up to -8.8 ps, which global route's repair
recovered. Detailed routing ended with 0 violations and 0 antenna violations.

The ECO printed::

    ECO: power recovery SL to L, 16055 swapped, 1541 back
    ECO: power recovery L to R left setup at 19.7 ps and is undone
    ECO: 14514 threshold swaps for power, setup 20.5 ps
    ECO: 0 threshold swaps for setup, 0 for slew, 4 for hold
    ECO: after swaps, setup 20.5 ps, hold -6.7 ps, 0 slew and capacitance violations
    ECO: router violations by pass: 26, 3, 6, 0
    ECO: 14518 cells changed master, 8 cells added, 16 nets routed again

The LVT-to-RVT step ended 0.3 ps below its 20 ps floor and was undone whole. The ECO ended with 4.7 ps of
hold at FF, below its own 5 ps target.

Clock tree
----------

From ``reports/6_final_clock.rpt`` and ``reports/4_cts_macro_clocks.rpt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 008)
     - Run 012
   * - register arrival on ``clk``, SS: min, mean, max, spread
     - 331.6, 372.1, 405.0, 73.4 ps
     - 329.4, 368.5, 400.1, 70.7 ps
   * - register arrival on ``clk``, FF
     - 196.4, 220.8, 243.3, 46.9 ps
     - 194.9, 218.8, 242.5, 47.6 ps
   * - SRAM clock pins against the mean, SS: histogram buffer, banks 0 to 3
     - +6.8, +7.6, +9.3, +7.2, +17.9 ps
     - -16.7, +7.7, +0.7, +7.3, +24.8 ps

The histogram buffer landed 43 ps later than the 60 ps advance that it was asked for, because its chain
has one stage and the next tap in 80 um was no earlier. The scan reorder took the hops that go to a later
clock at FF from 648 to 365 over the eight chains, for 5.8% more chain wire (51.9 against 49.1 mm).

Hold buffers
------------

Instances named ``hold<N>``, counted by ``scripts/hold_buffers.tcl`` on each database and sorted by the
first endpoint class that each reaches:

.. list-table::
   :header-rows: 1

   * - Class
     - Before (run 008)
     - Run 012
     - Endpoints, run 012
   * - SRAM inputs
     - 2,317
     - 1,850
     - 587
   * - register D
     - 1,066
     - 871
     - 1,911
   * - scan SI
     - 2,635
     - 738
     - 734
   * - all
     - 6,024
     - 3,459
     - 3,234

By stage, run 012 had 344 after placement (``BUFx2``), 3,021 after the tree (2,677 ``HB4xp67``, RVT),
3,451 after global route and 3,459 on the final database. The resizer's ``Inserted N hold buffers`` lines
count fewer than it places (674 against 2,677 in the tree stage), and the tree stage's closing line
(``CTS: 674 hold buffers``) repeats that count.

The scan SI buffers fell by 72%, since the scan inputs are repaired to 8 ps and the reorder cut the hops
to a later clock. The SRAM inputs still take 3.2 buffers a pin: the fakeram's 50 ps hold at every corner,
and the 12 ps more that the pins lost in run 008 after global route, need that many of the kit's longest
delay cell. The target of 3,000 is missed by 459.

Power
-----

``scripts/power_report.sh build/csu/final.odb build/csu/final_slow.spef``, the script, windows and corner
with which run 008 was measured (TT, the SS extraction, the testbench's three windows), gave::

    window     load, 103.0 to 13169.0 ns (13066 cycles of clk)
    group (mW)                                 internal  switching    leakage      total
    clock tree and clock gates                    3.689      2.967      0.012      6.669
    registers                                     6.700      0.855      0.046      7.601
    combinational logic                           4.538      6.558      0.064     11.160
    standard cells                               14.927     10.380      0.123     25.429
    SRAMs, typical-only Liberty (estimate)       13.490      0.000      0.644     14.135

    window     partial, 103.0 to 12655.0 ns (12552 cycles of clk)
    standard cells                                5.505      3.544      0.126      9.175
    window     idle, 217.9 to 4217.0 ns (3999 cycles of clk)
    standard cells                                1.674      0.949      0.146      2.769

Standard cells draw 25.429 mW at full load, 2.1% below run 008's 25.987 mW (runs/008, the same script),
against the target of 24.69 mW (5% below). The combinational logic saved 0.53 mW (11.692 to 11.160):
0.34 mW of internal power, 0.14 of leakage and 0.06 of switching, from the cells that went from SLVT to LVT.
SLVT cells fell from 17,751 (16.6%) to 3,185 (3.1%). The clock tree and gates saved 0.04 mW, and the
registers drew 0.01 mW more. Idle is 10.9% of full load (11.5% before) and partial 36.1% (36.4%).

``scripts/full_load_power.sh`` reads that report::

    full_load_power 25.429 mW <=24.69 mW FAIL


Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of 6a31d73 (release 1.2; the layout stages'
inputs are those of 2066dae), on a copy of this build, with the locked limits beside it. ``make final`` there
did nothing, since every stage's stamp matched. Sign-off and every project check::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 460 s
    PASS  slack        36 of 36 items passed, 463 s
    PASS  rtl          7 of 7 items passed, 1592 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    reset_xcheck: PASS on build/csu/final.v
    scan_shift 0 0 PASS
    idle_power_ratio 10.9% <=15% PASS
    partial_power_ratio 36.1% <=45% PASS
    full_load_power 25.429 mW <=24.69 mW FAIL
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 3.1% <=32% PASS
    utilization 52.2% 53+/-1% PASS
    hold_buffers 3459 <=3000 FAIL
    make signoff: open (listed in signoff/pending): full_load_power hold_buffers

``electrical`` includes ``port_buffers: 0 ports meet logic with no buffer or pad between``: with the single
``scan_en`` buffer the block's own shift SDC now holds the scan flops' SE pins, as the delivered one does,
and sign-off passes it. Sign-off's figures against release 1.1 (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 008)
     - Release 1.2 (run 012)
   * - setup, SS
     - +15.8 ps
     - +20.3 ps
   * - hold, FF (``haddr[11]`` to ``u_regs.read_pending_reg``)
     - +3.4 ps
     - +4.5 ps
   * - workload power with the SRAMs (estimate)
     - 49.41 mW
     - 48.87 mW
   * - standard-cell area without taps
     - 15,418.4 um²
     - 15,069.3 um²
   * - static IR drop, VDD and VSS
     - 1.12%, 1.27%
     - 1.09%, 1.24%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - wire length
     - 725,037 um
     - 725,881 um

Release
-------

``signoff run signoff/csu.toml --release`` ran in the clone on the same database after ``make views`` and
the record above, with the locked limits beside it::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 1094 s
    PASS  rtl          7 of 7 items passed, 1599 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.2 of the block, commit 6a31d73. The commit that records this run adds the figures and
documents. Both of the release's own targets stay open (Targets of release 1.2).

Hand-off views
--------------

``make views`` in the clone rewrote every view from the database and read each back: 38 read-back lines, 26
checks passed, 12 informational, none failed. Among them::

    VIEW scan inputs timed        PASS  16262 SI pins with a setup check and 16262 with a hold check, of 16262 scan flops
    VIEW scan inputs slack        INFO  worst setup 5007.9 ps, worst hold 5.4 ps
    VIEW Liberty AHB inputs       PASS  31 ports with arcs, 31 with paths in the netlist; slack (ps) setup 822.7 at SS (flat 793.7), hold 22.7 at FF (flat 5.1)

``make input-hold`` (``scripts/input_hold.tcl``, one corner a session) on those views gave the hold
requirement of the inputs after the clock edge at the pin, which the integration notes now carry::

    INPUT_HOLD slow {AHB inputs} hclk 123.1 haddr[11] 30 of 52
    INPUT_HOLD slow {cell_data, cell_valid} clk 275.5 cell_data[14] 101 of 101
    INPUT_HOLD slow {sub_ready} clk 284.8 sub_ready 1 of 1
    INPUT_HOLD fast {AHB inputs} hclk 82.9 haddr[11] 30 of 52
    INPUT_HOLD fast {cell_data, cell_valid} clk 181.4 cell_data[14] 101 of 101
    INPUT_HOLD fast {sub_ready} clk 177.4 sub_ready 1 of 1

The 22 AHB inputs without a hold path are those that the block does not read (``haddr[1:0]``, ``htrans[0]``,
``hsize``, ``hwdata[31:16]``). Sign-off reads the AHB path 0.6 ps worse than the views (4.5 against
5.1 ps), so the integration notes ask the top for 83.5 ps at FF. A first version of the script stopped on
``haddr[1]``, which has no path; it now lists such inputs.

Targets of release 1.2
----------------------

Both of the release's own targets are missed, and ``signoff/pending`` lists them as open:

.. list-table::
   :header-rows: 1

   * - Target
     - Before (run 008)
     - Run 012
     - Best figure of another attempt
   * - standard-cell power at full load, at most 24.69 mW
     - 25.987 mW
     - 25.429 mW (-2.1%)
     - 25.129 mW with flops swapped too, at +10.5 ps of setup (runs/011)
   * - hold buffers on the final database, at most 3,000
     - 6,024
     - 3,459
     - 2,583 after global route with a BUFx8 tree buffer (C2), at 51.9% utilization (runs/011)

Three different attempts were made at each, and each was stopped by one of the release 1.1 targets that the
release keeps:

- Power. (1) The ECO's threshold swaps for power, on combinational cells (this run): 0.56 mW. (2) The
  same swaps on flops as well (runs/011): 0.86 mW on run 008, but the flops' clock pins changed the tree's
  arrivals, setup fell to +10.5 ps on paths without a swapped cell, and no revert brought it back. (3) A
  BUFx8 root buffer in place of the BUFx16f that the builder also uses for every branch above the sink
  clusters (runs/011, E): a quarter less clock power on the tree database, but it took 215 um² of buffers
  out and left utilization at 51.7%, below the 52% that the frozen outline allows. An RVT tree (G) drew 6%
  less and took more hold buffers than any other tree. The hold buffers draw 0.29 mW in all (runs/010), so
  removing them cannot close the 0.74 mW that is left.
- Hold buffers. (1) Per-class margins, the scan reorder and the SRAM clocks on the mean (this run): 3,459.
  (2) A BUFx8 tree buffer (C2): 2,583 after global route, setup +0.7 ps there and utilization 51.9%.
  (3) The BUFx8 root buffer (E): 2,970, utilization 51.7%. Every tree that took fewer hold buffers took
  utilization below 52%, because the buffers that it saved were area.

On this outline, with this RTL, neither target was met together with the utilization target, which the
release keeps. Each tree that reached the hold-buffer target took utilization below 52%. The one change
large enough for the power target is the BUFx8 root: a quarter of the tree's 6.67 mW would be about
1.7 mW, an estimate from the tree database's clock power, and it too took utilization below 52%. Run 013
took it to the final database: 23.766 mW and 2,976 hold buffers, both targets met, at 51.7% utilization. The 459 hold
buffers over the target are 1,850 on SRAM inputs, where each of the 587 pins needs about three of the kit's
longest delay cell for the fakeram's 50 ps hold.

Release 1.1 and release 1.2
---------------------------

Release 1.2 (commit 6a31d73) is this run's database, built from an empty build folder on the frozen
outline, 259.20 x 172.80 um (44,789.8 um²). Release 1.1 is commit 14ddba2 with run 008's layout (run 009).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 008)
     - Release 1.2 (run 012)
   * - standard-cell power at full load, TT
     - 25.987 mW
     - 25.429 mW
   * - of it: clock tree and gates, registers, logic
     - 6.707, 7.589, 11.692 mW
     - 6.669, 7.601, 11.160 mW
   * - idle and partial power, share of full load
     - 11.5%, 36.4%
     - 10.9%, 36.1%
   * - hold buffers: SRAM inputs, register D, scan SI, all
     - 2,317, 1,066, 2,635, 6,024
     - 1,850, 871, 738, 3,459
   * - cells on the final database
     - 106,626
     - 103,568
   * - standard-cell area without taps (sign-off ``cell_area_um2``), utilization
     - 15,418.4 um², 53.0%
     - 15,069.3 um², 52.2%
   * - SLVT share
     - 16.6%
     - 3.1%
   * - setup at SS (clk), hold at FF, sign-off
     - +15.8 ps, +3.4 ps
     - +20.3 ps, +4.5 ps
   * - workload power with the SRAMs (sign-off, estimate)
     - 49.41 mW
     - 48.87 mW
   * - register arrival on ``clk`` at SS: mean, spread
     - 372.1, 73.4 ps
     - 368.5, 70.7 ps

CI
--

``.ci/run`` on a clean clone of 82ac11d, the commit that records this run, with an empty HOME took
7 min 33 s, while a layout trial ran on four of the machine's cores. All of its parts passed. On 2066dae
it took 9 min 21 s, while this run's detailed routing ran on eight.

Not checked
-----------

- The SRAMs' timing and power rest on their typical-only views, as in every run; their part of every power
  figure and the IR drop are estimates.
- A power revert that keeps the LVT to RVT step and reverts only the paths under the ECO's 20 ps floor was
  not tried.
- ``scripts/input_hold.tcl`` follows the method of the integration notes, with which release 1.1's figures
  were made by a script that was not committed. It was run on run 012's views only, since run 008's views
  are not built here, so the change from release 1.1's figures (83.9 to 82.9 ps for the AHB inputs at FF)
  is not split between layout and script.
- ``scripts/hold_buffers.tcl`` sorts a buffer by the endpoints that it reaches within eight levels; a buffer
  that serves two classes counts once, in the first.
