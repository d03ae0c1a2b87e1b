Own checks
==========

Each prints one line, ``NAME value limit PASS|FAIL``, exits 1 on a miss and 2 when it cannot run. ``make
signoff`` runs them beside the sign-off command on the final database. A miss that ``signoff/pending``
lists under the check's name is reported as open, and any other miss fails the target.

``scripts/power_report.sh`` and ``scripts/operand_isolation.sh`` run the bench that ``DESIGN_JSON`` names with
the clock period ``BENCH_PERIOD_NS`` (``design.json`` and 1.0 ns unless set).

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
   * - ``scripts/scan_shift.sh``
     - a pattern through all eight chains of the final netlist
   * - ``scripts/reset_xcheck.sh``
     - no unknown control output or read data after reset, four-state (Icarus), on the final netlist and, as ``reset_xcheck_synth``, on the synthesized one
   * - ``scripts/power_report.sh``
     - idle, partial and full-load power at TT with the extracted parasitics, by group, and the idle and partial ratios
   * - ``scripts/gating_share.tcl``
     - share of flops behind a clock gate
   * - ``scripts/slvt_share.tcl``
     - share of SLVT cells
   * - ``scripts/utilization.tcl``
     - utilization against 53%
   * - ``scripts/operand_isolation.sh``
     - no change of a lane's multiplier operands (moment-lane stages 1 and 2, ``a1_u``, ``a1_w``, the lane's copies of the cluster's ``delta_col`` and ``delta_row``, and the ``a2`` products) in a cycle in which that lane holds no cell, with each lane's cells counted from the beats that enter pass 2, partial-load run of the final netlist
   * - ``scripts/check_floorplan.tcl``
     - the frozen outline exactly, macros, keep-outs, pin sides, scan flops and chains, routing layers, and with ``MACRO_REFERENCE_ODB`` set, every macro's name, position and orientation against that database
   * - ``scripts/check_views.tcl``
     - each hand-off view read back: netlist, SPEF, stand-alone SDCs (no unconstrained endpoint, and a setup and hold check at every scan input in shift mode), GDS, LEF and the Liberty models against the port budgets (``make views``)
   * - ``scripts/full_load_power.sh``
     - standard-cell power at full load from the power report, against 24.69 mW
   * - ``scripts/hold_buffers.tcl``
     - hold buffers on the final database against 3,000, by the endpoint class that they serve, with the clock skew there
   * - ``scripts/hresetn_paths.sh``
     - the RTL synthesized flat with Yosys has no combinational path from ``hresetn`` to an ICG enable or to a flop of either handshake instance, ``u_hreset_sync`` excepted (``make ci`` and beside sign-off)
   * - ``scripts/area_by_kind.tcl``
     - utilization and cell area by kind (logic, flops, clock gates, clock buffers, hold buffers, other buffers, taps) of a database against a reference at the same stage, for the stages that ``AREA_STAGES`` lists (a report, no limit)
   * - ``scripts/input_hold.tcl``
     - the inputs' hold requirement after the clock edge at the pin, from the delivered views, one corner a session (``make input-hold``; a report for the integration notes, no limit)
