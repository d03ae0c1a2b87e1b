Runs
====

One row per flow run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C) for setup
and the fast corner (FF) for hold, with the SDC's derates and uncertainty, in ps. Area is standard-cell
area without fill, taps or macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk / hclk
     - TNS clk
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - 001
     - synthesis, MAP_SIDE 8
     - not timed
     -
     -
     -
     -
     - 101,581
     - 13,420
     - :doc:`001-first-synthesis`
   * - 002
     - placement, MAP_SIDE 6, trial outline 262.44 x 174.96 um
     - +9.8 / +758.3
     - 0
     - +9.6 (FF, clk)
     - not routed
     - not routed
     - 97,501
     - 14,243
     - :doc:`002-trial-placement`
   * - 003
     - power estimate and own checks before the tree
     - as 002
     -
     -
     -
     -
     - 97,501
     - 14,243
     - :doc:`003-power-and-checks`
   * - 004
     - clock tree and global route; stopped at fill before detailed routing
     - +16.2 / +745.0 (global route)
     - 0
     - +9.6 (FF, clk)
     - 0
     - not routed
     - 112,244
     - 15,885
     - :doc:`004-clock-tree-and-global-route`
   * - 005
     - clock tree, after the RECORDS, scan_in[0] and hold-cell fixes
     - +0.1 / +722.7 (after the tree)
     - 0
     - +5.6 (FF, clk)
     - not routed
     - not routed
     - 107,765
     - 15,742
     - :doc:`005-rerun-with-fixes`
   * - 006
     - detailed routing, GDS, full sign-off; RTL freeze
     - -7.2 / +766.1 (extracted)
     - -7.2
     - -1.7 (FF, clk)
     - 0
     - 0 (router and deck)
     - 108,068
     - 15,601
     - :doc:`006-first-full-pass`
   * - 007
     - frozen outline: 007a routed and extracted, 007b scan order by clock gate
     - +14.2 / +736.1 (007a, extracted)
     - 0
     - +1.0 (FF, clk)
     - 0
     - 0 (router)
     - 108,984
     - 15,869
     - :doc:`007-frozen-outline-trials`
   * - 008
     - from synthesis on the frozen outline, ECO, GDS, full sign-off
     - +15.8 / +795.9 (extracted)
     - 0
     - +3.4 (FF, hclk, sign-off)
     - 0
     - 0 (router and deck)
     - 106,626
     - 15,418
     - :doc:`008-closure-on-the-frozen-outline`
   * - 009
     - release 1.1: clean-clone rebuild of run 008, full sign-off; bench, specification and shift view only
     - +15.8 / +795.9 (extracted)
     - 0
     - +3.4 (FF, hclk, sign-off)
     - 0
     - 0 (router and deck)
     - 106,626
     - 15,418
     - :doc:`009-release-1.1`
   * - 010
     - analysis of run 008's databases: power by part and unit, hold loss by endpoint class, scan hops, SRAM clocks
     - +15.8 / +795.9 (run 008)
     -
     -
     -
     -
     -
     -
     - :doc:`010-recovery-analysis`
   * - 011
     - trials from run 008's stitched placement to global route (margins, scan order, trees), power swaps on run 008
     - +19.9 / +760.2 (B2, global routes)
     - 0
     - +7.9 (FF, clk, B2)
     - 0
     - not routed
     - 103,771 (B2)
     - 15,256 (B2)
     - :doc:`011-recovery-trials`
   * - 012
     - release 1.2: from synthesis on the frozen outline with the recovery flow, ECO with power swaps, GDS, full sign-off
     - +20.3 / +755.2 (extracted)
     - 0
     - +4.5 (FF, hclk, sign-off)
     - 0
     - 0 (router and deck)
     - 103,568
     - 15,069
     - :doc:`012-release-1.2`
   * - 013
     - trial: BUFx8 root buffer through the ECO; meets the power and hold-buffer targets, fails utilization (51.7%)
     - +20.2 / +615.7 (flow, extracted)
     - 0
     - +5.3 (FF, clk, flow)
     - 0
     - 0 (router)
     - 103,048
     - not measured
     - :doc:`013-bufx8-root-trial`
   * - 014
     - ECO 1 trials on run 012's database: global-route timing of the new nets, netlist names
     - +20.5 / +722.1 (fourth trial, extracted)
     - 0
     - +14.1 (new and touched endpoints, global routes)
     - 0
     - 0 (router)
     - 103,622
     - not measured
     - :doc:`014-eco1-trials`
   * - 015
     - release 1.3: ECO 1 on run 012's database, final database and GDS, sign-off of both databases
     - +20.5 / +722.1 (extracted)
     - 0
     - +4.4 (FF, hclk, sign-off); +14.7 on new and touched endpoints
     - 0
     - 0 (router and deck)
     - 103,622
     - 15,080
     - :doc:`015-release-1.3`
   * - 016
     - speed grade: release 1.3's final database timed at 909 ps; the release flow at 909 ps to global route
     - -70.5 (release 1.3 at 909 ps); -72.6 / +665.0 (global route)
     - -89,693.5; -363.0
     - +5.6 (global route)
     - 0
     - not routed
     - 103,208 with taps (global route)
     - not measured
     - :doc:`016-grade-first-run`
   * - 017
     - speed grade: useful skew and SLVT clock gates in the tree stage, to global route
     - -35.3 / +665.0 (global route)
     - -326.1
     - -3.8
     - 0
     - not routed
     - 103,345 with taps (global route)
     - not measured
     - :doc:`017-grade-tree-skew`
   * - 018
     - release 1.2 and ECO 1 rebuilt and signed off again; the grade's fourth build to global route
     - +20.3 / +755.2 (release), +20.5 (ECO 1, sign-off); -21.0 / +665.0 (grade, global route)
     - 0; -22.9 (grade)
     - +4.4 (ECO 1, sign-off); -5.2 (grade, global route)
     - 0
     - 0 (router and deck)
     - 103,622 (ECO 1)
     - 15,080 (ECO 1)
     - :doc:`018-rebuild-and-grade-build`
   * - 019
     - the grade routed, its ECO stage and sign-off (SIGNOFF OPEN, setup open)
     - -19.7 / +598.9 (grade, sign-off)
     - -37.0
     - +2.9
     - 0
     - 0 (router and deck)
     - 103,453
     - 15,257
     - :doc:`019-grade-eco-and-signoff`
   * - 020
     - release 1.5: the repaired RTL from an empty folder to GDS, SIGNOFF PASS
     - +20.0 / +589.1 (sign-off, views)
     - 0
     - +0.1
     - 0
     - 0 (router and deck)
     - 104,284
     - 15,393
     - :doc:`020-release-1.5`
   * - 021
     - release 1.6: the register file's repair from an empty folder to GDS, the clock slew stage, SIGNOFF PASS (28 passed)
     - +20.2 / +599.5 (sign-off)
     - 0
     - +5.1
     - 0
     - 0 (router and deck)
     - 103,967
     - 15,348
     - :doc:`021-release-1.6`
   * - 022
     - release 1.7: pass 1's bins reset, the slew stage's buffers, SIGNOFF PASS (29 passed, lock included)
     - +17.1 / +720.1 (sign-off)
     - 0
     - +5.1
     - 0
     - 0 (router and deck)
     - 103,789
     - 15,323
     - :doc:`022-release-1.7`
   * - 023
     - release 1.7 from an empty build folder, the bench's bank-pair phase, SIGNOFF PASS (29 passed)
     - +17.1 / +720.1 (sign-off)
     - 0
     - +5.1
     - 0
     - 0 (router and deck)
     - 103,789
     - 15,323
     - :doc:`023-bank-pair-bench`
   * - 024
     - release 1.8, reads after a one-edge ``hresetn`` pulse: working layout at 8dafc6e, slew stage ahead of the ECO stage, not signed off
     - +20.2 / +743.3
     - 0
     - +5.4
     - 0
     - 0 (router and deck)
     - 104,067
     - 15,364
     - :doc:`024-one-edge-hresetn`
