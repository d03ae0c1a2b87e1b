008 Closure on the frozen outline
=================================

Run 008 is the whole flow from synthesis on the frozen outline, with every fix of run 007 and two more:

- Synthesis maps register arrays one word at a time ahead of ``synth``. Its memory pass had widened the
  split unit's pipeline arrays (``layer_m1``, ``map_m1``, ``v1_low`` by four, ``layer_m3``, ``map_m3``,
  ``v2_low`` by two), so flops took the names of other words. The ``rtl`` check paired them by name and
  reported 194 registers of the split unit as different in run 006, with 17 RTL registers left over.
  ``1_synth.log`` showed the cause (``Widening base width of memory u_split.layer_m1 ... by factor 4``,
  and ``Q = \u_split.layer_m1[1] [1]`` fed from ``f_layer_leaf[169]``, a bit of word 4). The netlist
  grows by 650 cells to 96,663.
- The scan chains take one clock gate's registers at a time within 16 um tiles (run 007b).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup clk (SS)
     - Hold clk (FF)
     - Cells
     - Utilization
     - Hold buffers added
   * - placement, ideal clocks
     - +0.8 ps
     - +9.8 ps
     -
     -
     - 339
   * - after the tree and repair
     - -25.3 ps (14 endpoints, left to global routing)
     - +9.6 ps
     - 104,066
     - 52.6%
     - 2,661
   * - global routes, before repair
     - -43.8 ps
     - -10.9 ps
     -
     -
     -
   * - global routes, after repair
     - +19.5 ps
     - +14.6 ps
     - 106,625
     - 53.0%
     - 2,497
   * - detailed routing, extracted
     - +15.8 ps
     - +0.3 ps (``scan_in[2]`` to ``u_store.p1_done_desc[22]_reg/SI``)
     - 106,625
     - 53.0%
     -
   * - ECO, extracted
     - +15.8 ps
     - +7.6 ps (hclk +5.6 ps)
     - 106,626
     - 53.0%
     - 1

Detailed routing took 1,557 s on 8 threads and ended with 0 violations, 725,036 um of wire and
1,104,668 vias. Global routing had no overflow. ``make congestion`` reads a mean usage of 63.3% in the
25 um in front of the histogram macro's pins with 0.8% of bins at 90% or more, against 60.1% and 0.6%
off the macros.

Setup lost 3.7 ps from global routes to extraction and hold lost 14.3 ps, both on port paths: the
scan inputs start at the mean clock arrival (200.5 ps at FF), and the first flop of chain 2 is clocked
28 ps after it. Sign-off's own extraction read the same +0.3 ps. The ECO stage then repaired hold to
5 ps::

    ECO: 0 threshold swaps for setup, 0 for slew, 3 for hold
    ECO: after swaps, setup 15.8 ps, hold 0.3 ps, 0 slew and capacitance violations
    ECO: 1 cells added or moved, 37 fill cells placed anew
    ECO: 2 nets to route again
    ECO: router violations by pass: 0
    ECO: 3 cells changed master, 1 cells added, 2 nets routed again

Sign-off read hold after the ECO at +3.4 ps, on ``haddr[10]`` to ``u_regs.read_pending_reg/D``, where
the ECO's own timing read the hclk group at +5.6 ps. Before the ECO both read +0.3 ps on the same scan
input, so the two agree on the flops and differ by about 2 ps on the AHB input paths.

Hold buffers of the database before the ECO, by the class of endpoint they serve (``scripts/hold_buffers.tcl``,
placement parasitics, skew as capture minus launch latency at the worst hold path):

::

    class               buffers  endpoints    skew mean     skew max    slack min
    SRAM input             2317        631     -63.8 ps     -22.2 ps      19.3 ps
    clock gate enable         0          2    -179.8 ps    -173.1 ps     133.4 ps
    register D             1066       2693    -142.0 ps     -42.8 ps      14.6 ps
    scan SI                2634       2694     -56.1 ps     -14.1 ps      19.4 ps
    all                    6023       6020

The repair on global routes added 2,497 of them, most on scan inputs, because hold is repaired to 15 ps
there. Run 004 had 10,785 after the tree alone.

The scan shift test failed on chain 5 in the first sign-off run of this database (135 of 256 bits). The
chain is connected correctly. Icarus updated the kit's UDP flops at once, and a flop behind a deeper
clock branch than its predecessor took the new value. The test now uses the flop models with
nonblocking updates that the Verilator runs use. It passes on all eight chains, and it fails all eight
on the unstitched placement database.

Sign-off
--------

The first sign-off run, on the database before the ECO, met every target. Its only failures were the rows
of ``signoff/pending`` that nothing failed under any more, so the file was removed. ``make signoff
SIGNOFF_ARGS=--record`` then ran on the ECO's database at commit 6a9b6c2::

    PASS  slack        36 of 36 items passed, 464 s
    PASS  electrical   13 of 13 items passed, 462 s
    PASS  rtl          7 of 7 items passed, 1556 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 006 (trial outline)
     - Run 008 (frozen outline)
   * - setup at SS, worst
     - -7.2 ps
     - +15.8 ps (bank 1 ``head[0]`` to ``wd_in[57]``)
   * - hold at FF, worst, both modes
     - -1.7 ps
     - +3.4 ps (``haddr[10]`` to ``u_regs.read_pending_reg/D``)
   * - pins over the slew limit at SS
     - 25 (up to 346 ps)
     - 0
   * - ports without a buffer
     - 1 (``scan_in[0]``)
     - 0
   * - ``rtl`` registers that differ
     - 194
     - 0 (9 of 50,206 points on random cycles)
   * - die area
     - 45,916.5 um²
     - 44,789.8 um²
   * - cells synthesized / routed
     - 96,013 / 108,068
     - 96,663 / 106,626
   * - standard-cell area, utilization
     - 15,600.8 um², 52.1%
     - 15,418.4 um², 53.0%
   * - wire, vias
     - 687,966 um, 1,079,820
     - 725,037 um, 1,104,672
   * - power at TT on the workload (SRAMs estimated)
     - 48.86 mW
     - 49.41 mW
   * - static IR drop VDD / VSS
     - 1.06% / 1.24%
     - 1.12% / 1.27%
   * - clock latency at SS, skew, slew at TT
     - 354 ps, 66 ps, 53.6 ps
     - 372 ps, 73 ps, 54.6 ps

The project's own checks ran after it on the same final database, in the same ``make signoff``::

    RESET_XCHECK PASS
    SCAN_SHIFT PASS                        (all eight chains, 256 bits each)
    idle_power_ratio 11.5% <=15% PASS
    partial_power_ratio 36.4% <=45% PASS
    19072 empty lane-cycles in both lanes
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS         (16,066 of 16,262 flops)
    slvt_share 16.6% <=32% PASS           (17,751 of 106,626 cells)
    utilization 53.0% 53+/-1% PASS

Power
-----

``scripts/power_report.sh build/csu/final.odb build/csu/final_slow.spef`` (called by ``make signoff``)
times the three testbench windows at TT with the extracted parasitics. The SRAM rows rest on the
typical-only Liberty views and are estimates. The IR analysis adds the specification's 2 mW a list bank
and 1.5 mW for the histogram buffer on top, also an estimate.

::

    window     load, 103.0 to 13169.0 ns (13066 cycles of clk)
    group (mW)                                 internal  switching    leakage      total
    clock tree and clock gates                    3.718      2.977      0.012      6.707
    registers                                     6.700      0.842      0.046      7.589
    combinational logic                           4.875      6.616      0.201     11.692
    standard cells                               15.293     10.435      0.259     25.987
    SRAMs, typical-only Liberty (estimate)       13.490      0.000      0.644     14.135

    window     partial, 103.0 to 12655.0 ns (12552 cycles of clk)
    standard cells                                5.624      3.565      0.266      9.455
    share of full load 36.4% (limit 45%)

    window     idle, 217.9 to 4217.0 ns (3999 cycles of clk)
    standard cells                                1.703      0.958      0.337      2.998
    share of full load 11.5% (limit 15%)

Hand-off views
--------------

``make views`` wrote the Liberty models at SS and FF (one session each), the stand-alone SDCs of both
modes, the SPEF of both corners, the GDS, the LEF and the netlist from the final database, and read each
back. All 36 read-back lines passed, among them::

    GDS outline              PASS  bounding box 0.0 0.0 259.2 172.8 um, frozen die 0 0 259.20 172.80
    LEF size                 PASS  CLASS BLOCK, 259.200 x 172.800 um
    LEF pin sides            PASS  misplaced:
    Liberty ports            PASS  427 signal ports and VDD, VSS as inputs, 427 signal pins in the LEF
    Liberty AHB inputs       PASS  31 ports with arcs, 31 with paths in the netlist; slack (ps) setup 848.2 at SS (flat 820.8), hold 20.8 at FF (flat 3.9)

The models read hold at the ports 14 to 100 ps better than flat timing of the block, because each output
has one clock-to-output arc. The integration notes say so.

Release
-------

``signoff run signoff/csu.toml --release`` ran on the same final database after ``make signoff`` and
``make views``, with every figure compared against ``runs/signoff.csv``::

    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.0 of the block. Its RTL, constraints and flow are those of commit 6a9b6c2, and the commit that records this run adds the figures and documents.

Not checked: the SRAMs' timing and power beyond their typical-only views, and the shift SDC in OpenSTA
alone, which leaves registers behind clock gates with SE held high untimed (sign-off times them).
