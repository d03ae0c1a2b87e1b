007 Frozen outline: first route, scan order and the loss to extraction
======================================================================

The flow moved to the frozen outline (die 259.20 x 172.80 um, core 2.16 um inside it) and ran from
synthesis on a new machine, with the fixes that run 006 called for: a port buffer on every ``scan_in``
once its chain is stitched, repair of slew and capacitance 20% inside their limits after the tree and on
global routes, and 20 ps of extra hold uncertainty on the SRAM clock pins while hold is repaired. The
floorplan check holds the die to the frozen outline exactly. On the trial outline it fails::

    frozen outline             FAIL   die 262.44 x 174.96 um, core 2.16 to 257.04 by 2.16 to 170.64 um (frozen: die 259.20 x 172.80, core 2.16 to 257.04 by 2.16 to 170.64)

The feed points of the IR analysis (``make bumps``) came out unchanged, because every bump pad and M9
strap under it lies inside the smaller die as it did inside the trial one.

Run 007a: routed on the frozen outline
--------------------------------------

Run 007a went through detailed routing on 6 threads (0 violations, 1,582 s) in a build folder of its
own. Its routed database was extracted as the ECO stage extracts it, which gives the loss from the
global-route estimate to extraction on the same endpoints.

.. list-table::
   :header-rows: 1

   * - Point
     - After repair on global routes
     - Extracted after detailed routing
     - Loss
   * - clk setup at SS
     - +20.0 ps
     - +14.2 ps (``u_proc.u_split.f_layer_leaf[223]``)
     - 5.8 ps
   * - clk hold at FF
     - +10.0 ps
     - +1.0 ps (``scan_in[2]`` to the head of chain 2)
     - 9.0 ps
   * - hclk hold at FF
     - +10.2 ps
     - +2.3 ps
     - 7.9 ps
   * - SRAM inputs, hold at FF
     - +30 ps or more (28 ps uncertainty while repaired)
     - not among the five worst paths
     -
   * - slew and capacitance violations
     - 0
     - 0
     -

Setup lost about as much as run 006 did (5 ps), and hold lost 9 ps on the scan inputs and the port
flops, where run 006 lost 12 ps at the SRAM inputs. Hold is therefore repaired to 15 ps on global routes
from run 008 on (``GRT_HOLD_MARGIN``), and setup keeps its 20 ps.

Run 007b: scan order against hold buffers
-----------------------------------------

Repair after the tree of run 007a inserted 8,570 hold buffers. ``scripts/hold_buffers.tcl`` follows each
buffer to the endpoints that it serves, and a count of the scan hops by clock branch showed where they
come from.

.. list-table::
   :header-rows: 1

   * - Scan hop (16,223 in all)
     - Hops
     - Hops with hold buffers
   * - both flops on one leaf buffer
     - 6,283
     - 0
   * - one clock gate, two leaf buffers
     - 1,739
     - 125
   * - two clock gates
     - 8,201
     - 6,749

The chains followed one Hilbert curve over the core and changed clock gate at almost every other hop.
Run 007b cuts the same curve into tiles of about 16 um and, within a tile, takes the registers of one
gate before those of the next. Chain wire rose from 29 mm to 51 mm. Whole gates without tiles would have
needed 66 mm.

.. list-table::
   :header-rows: 1

   * - Hold buffers after the tree, by the class they serve
     - Run 007a
     - Run 007b
   * - scan SI pins
     - 6,561 (6,877 endpoints)
     - 951 (1,009 endpoints)
   * - SRAM inputs
     - 2,021 (633 endpoints)
     - 2,010 (630 endpoints)
   * - register D pins
     - 327 (1,354 endpoints)
     - 396 (1,274 endpoints)
   * - all, with the 339 from placement
     - 8,909
     - 3,357

The skew at the SRAM inputs' worst hold paths is 45 to 53 ps, capture later. Each macro's clock pin lies
within 0 to 18 ps of the mean arrival of the registers that drive its inputs (401, 385, 377, 386 and
391 ps at SS), so the tree is balanced for the SRAMs. Their buffers come from the fakeram's own hold
requirement of 50 ps on every input and from the earliest of those registers. Three buffers an input
remain.

Not run: detailed routing of run 007b, since synthesis changed before it (run 008).
