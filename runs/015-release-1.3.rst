Run 015: release 1.3, ECO 1 on release 1.2
==========================================

ECO 1 adds ``CTRL[1]`` (``sat_veto``) to release 1.2 as a functional ECO on run 012's routed database
(doc/plan.rst, "ECO 1: saturation veto"). The ECO was built in the checkout's build folder at commit
77e5f72. A clean clone at 77e5f72, with a copy of that build folder and of run 012's, then ran
``make signoff SIGNOFF_ARGS=--record``: every release stage and every ECO stage found its inputs unchanged,
except the ECO's report stage, which always runs, and both databases were signed off side by side.

The ECO stage
-------------

The stage's own lines (``build/csu_eco1/logs/5_eco1.log``):

::

    compare_registers: PASS: 20 new registers, none lost or renamed
    ECO 1: 48 cells added, 20 of them flops
    ECO 1: 48 cells placed, 81 fill cells removed
    [INFO RSZ-0032] Inserted 6 hold buffers.
    ECO 1: 6 cells added or resized by the repairs, 54 new cells in all
    [INFO DPL-0001] Placed 80 filler instances.
    ECO 1: 92 fill cells removed, 80 placed again
    ECO 1: 115 nets to route
    ECO 1: router violations by pass: 582, 109, 113, 27, 2, 2, 0
    ECO 1: done in 1036 s

``repair_design`` found no slew or capacitance violation on the new nets on their global routes, so the
16-sink net of the side table kept its single INVx3 driver. The register comparison was seen to fail on a
bad input once: a copy of the patched netlist with one register renamed gave ``added 25, lost 5`` and exit 1.

On global routes, before detailed routing, the new and touched endpoints read +486.1 ps of setup at SS and
+14.1 ps of hold at FF (``eco1_grt_timing.rpt``).

The 92 fill cells that the new cells replaced, by kind: DECAPx10 41, DECAPx6 5, DECAPx4 2, DECAPx2 9,
DECAPx1 14, FILLER 7, FILLERxp5 14. The ECO's cells are marked on the placement in
``doc/eco1_cells.png`` (flops red, logic yellow, hold buffers cyan): the two ``hclk`` flops and their
logic sit by the AHB registers in the south-west, and the side table, its multiplexer and ``cap_veto`` in
the middle of the core.

.. image:: ../doc/eco1_cells.png

Sign-off
--------

::

    SIGNOFF PASS csu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make signoff (csu): open (listed in signoff/pending): full_load_power hold_buffers
    SIGNOFF PASS csu_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
    make signoff (csu_eco1): open (listed in signoff/pending): full_load_power hold_buffers

The whole target took 88 minutes. On both databases the other own checks passed: reset X-check, scan shift
through all eight chains (256 bits a chain, no mismatch), idle 10.9% and partial 36.1% of full load,
operand isolation, gating 98.8%, SLVT 3.1% and utilization 52.2%. Release 1.2's own figures came out as in
run 012 (25.429 mW, 3,459 hold buffers), and the recorded figures of ``csu`` in ``runs/signoff.csv`` did
not change.

``record`` is not applicable in a recording run. The ``[frozen]`` check of ``csu_eco1`` gave 0 changes of
ports, pins, pin order, outline and placement, and 20 clock-tree changes, the added flops that its
``except`` lists. ``equiv`` proved all 16,283 registers' next states and all 252 outputs against the patched
synthesis. The twelve mutants of the new lines (``tests/faults/eco1_*.patch``) each failed the patched
bench.

Release 1.2 and release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 012 database, this run's sign-off)
     - Release 1.3 (ECO 1)
   * - cells added, removed, resized, moved (sign-off ``frozen``)
     -
     - 54, 0, 0, 0
   * - nets rerouted (sign-off ``frozen``; the stage destroyed 115 wires)
     -
     - 174
   * - cells on the final database, utilization
     - 103,568, 52.2%
     - 103,622, 52.2%
   * - standard-cell area (sign-off ``cell_area_um2``)
     - 15,069.3 um²
     - 15,080.0 um²
   * - setup at SS, clk (sign-off)
     - +20.3 ps
     - +20.5 ps
   * - hold at FF (sign-off), at ``haddr[11]`` to ``u_regs.read_pending_reg/D``
     - +4.5 ps
     - +4.4 ps
   * - hold at FF on the 62 new and touched endpoints, functional and shift mode
     -
     - +14.7 ps and +14.7 ps (``u_proc.u_hist.g_side[7].stored_veto_reg/SI``)
   * - clock arrival of the 232 old sinks on the 20 touched leaf nets, at SS
     -
     - largest change +6.7 ps, mean 1.3 ps
   * - standard-cell power at full load, TT (own check)
     - 25.429 mW
     - 25.430 mW
   * - idle and partial power, share of full load
     - 2.769 mW (10.9%), 9.175 mW (36.1%)
     - 2.770 mW (10.9%), 9.176 mW (36.1%)
   * - clock-gated flops
     - 98.8%
     - 98.8%
   * - SLVT share
     - 3.1%
     - 3.1%
   * - hold buffers
     - 3,459
     - 3,465
   * - scan chains: lengths
     - 2,032 to 2,033
     - 2,032 to 2,045 (chain 6 took 13 new flops)
   * - workload power with the SRAMs (sign-off, estimate)
     - 48.870 mW
     - 48.871 mW
   * - IR drop, worst rail
     - 1.24%
     - 1.24%

The sign-off hold of +4.4 ps is the release's own AHB input path, which the ECO does not touch; its slack
moved by 0.1 ps with the wiring rerouted around it. The largest arrival change of an old sink (+6.7 ps on
slot 13's start gate) stays inside the 14.7 ps that the new hops keep.

Views and CI
------------

``make eco1-views`` wrote and read back every hand-off view of the ECO database: 38 read-back lines, 26
passed, 12 informational, none failed. In shift mode, 16,282 of 16,282 SI pins have a setup and a hold
check. ``signoff run signoff/csu_eco1.toml --release`` on the same database, with the
figures that this run recorded: ``SIGNOFF PASS csu_eco1: 31 passed; not applicable: antenna, rebuilt,
levels``, with ``lock``, ``faults`` and ``record``.

``.ci/run`` on a clean clone of 8455b60 with an empty HOME passed in 8 min 39 s, with its three parts side by
side, while the own checks of this run used part of the machine. On a clean clone of 74a7996, which
records this run, it passed in 9 min 19 s on an otherwise idle machine.

Not checked, and left
---------------------

- ``full_load_power`` and ``hold_buffers`` stay open for both databases, as in release 1.2: the ECO adds
  no recovery work, since the utilization target on the frozen outline governs.
- The own power checks of the ECO database use the released bench's workload, in which ``sat_veto`` stays
  0. Sign-off's ``power`` uses the patched bench's.
- The chain report of the ECO gives each chain's wire from the final placement; the release's report gives
  it from the scan stage's placement, so the two wire figures do not compare.
