006 First full pass: routing, GDS and the whole sign-off run
============================================================

Run 005's clock-tree database went through global routing (``flow/grt.tcl``), detailed routing
(``flow/route.tcl``, 8 threads), the final database, DEF and GDS (``flow/finish.tcl``), and
``make signoff FINAL_INPUT=build/csu/5_route.odb SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - Point
     - Figure
   * - global route overflow
     - 0; clk setup -45.0 ps before repair, -2.2 ps after (global-route parasitics)
   * - congestion in front of the histogram macro (``make congestion``)
     - mean 62.5%, 0.2% of bins at 90% or more; 58.8% and 0.3% elsewhere off the macros
   * - detailed routing
     - 0 violations after 4 passes, 3,478 s; 687,966 um of wire, 1,079,820 vias
   * - after extraction, setup at SS / hold at FF
     - -7.2 ps (1 endpoint) / -1.7 ps (3 endpoints), 25 slew violations
   * - cells, utilization
     - 108,068; 52.1% (15,600.8 um² of cells, 7,174.0 um² of macros)
   * - power at TT on the workload, static IR drop
     - 48.86 mW (24.0 mW of it macros); 1.06% VDD, 1.24% VSS
   * - clock latency, skew, slew
     - 354 ps at SS, 66 ps, 53.6 ps at TT
   * - sign-off verdict
     - FAIL: 24 checks pass; rtl, structure, slack and electrical fail

Sign-off misses: setup -7.2 ps and hold -1.7 ps as above; 25 pins over the 320 ps slew limit;
``scan_in[0]`` without a port buffer; 194 registers of the split unit that differ from the RTL in the
random runs; and the AHB slave's constant outputs and unread inputs, which the interface specification
calls for and which are now listed under ``[[allow]]`` (the structure check passed on its own after
that). The own checks all passed on the final database: scan shift, reset X-check, idle 12.1% and partial
37.0% of full power, 98.8% of flops gated, 16.0% SLVT, 52.1% utilization, no operand change on an empty
lane.

Two attempts at an ECO failed. Buffers from ``repair_timing`` with an incremental reroute made the router
take up every net again (2.7 million markers in its first pass), and it was stopped. A swap-only ECO
(threshold flavours, no wire changed) crashed twice in OpenROAD's global-router callback (signal 11 in
``GlobalRouter::addDirtyNet``). The route stage's own fanout report crashed once after the database was
written, and the database was lost to make's delete-on-error: the reports now run in the ECO stage.
