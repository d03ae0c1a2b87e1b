Integration notes
=================

The cluster splitting unit is delivered as one flat hard block, ``csu_top``, in ASAP7 at 1.0 GHz. The
trigger processor uses six instances, one per 60-degree endcap sector. What is seen at the ports and
registers is specified in the interface note, and the floorplan and budgets are derived in the plan.

Every view is built by ``make views`` from the final routed database of the checkout and read back once
before the target ends. The figures below are those of run 022.

Outline and pins
----------------

The die is 259.20 x 172.80 um (44,789.8 um²) at 3:2, with its origin at the lower left and the core
2.16 um inside every edge. The five SRAM macros sit flush with the north core edge, and no pin is placed
on the north edge. Pins are 0.1 um deep on their routing tracks, and the LEF gives each exact position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Span (um, die)
   * - west
     - M4
     - ``cell_valid`` (lowest), ``cell_data[99:0]``, ``cell_ready`` (highest)
     - 102
     - y 19.01 to 153.79
   * - east
     - M4
     - ``sub_valid``, ``sub_ready``, ``sub_data[215:0]``
     - 218
     - y 6.14 to 120.10
   * - south
     - M5
     - AHB-Lite slave, ``hclk`` (x 27.26), ``hresetn`` (x 28.22)
     - 88
     - x 8.16 to 91.34
   * - south
     - M5
     - ``clk``, ``rst_n``
     - 2
     - x 129.60 and 131.57
   * - south
     - M5
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 17
     - x 155.09 to 231.55

The spans are those of the frozen-outline floorplan. The LEF read-back of ``make views`` checks every pin's
side and layer against them (``reports/7_views_block.rpt``, run 022).

The chip must keep the clusterer close to the west edge and the sorter close to the east edge, because
the cell stream leaves the block only about 320 ps of its cycle (see Ports and budgets).

Power grid and IR drop
----------------------

The block's supplies come out as M9 pins. Each net has vertical straps 1.6 um wide at a 12.0 um pitch over
the core height (y 2.15 to 170.65 um). VSS straps start at x = 3.36 um and VDD straps at x = 9.36 um, which
gives 22 VSS and 21 VDD straps. Below them the grid has an M8 mesh, straps on M7, M6 and M5, and rails on
M1 and M2. The top connects its supply to the M9 straps. The LEF obstructs M1 to M9 over the whole
block, so no chip signal may route over it.

The IR analysis feeds each rail through bumps on a 50 um pitch, staggered by 25 um between the rails:

- VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, counted where the whole
  16 um pad lies inside the die, which gives 15 bumps a rail on this outline.
- Each bump is modelled as the M9 strap segments of its net under its pad, with five feed points 4 um apart
  along each segment.

A chip with a different bump plan over the block needs a new IR analysis.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop, block only
     - At a power of
   * - VDD
     - 1.03% (7.2 mV), run 022
     - 48.8 mW at TT on the workload, SRAMs as estimated
   * - VSS
     - 1.08% (7.6 mV), run 022
     - 48.8 mW at TT on the workload, SRAMs as estimated

The specification's 2% per rail (14 mV of 0.7 V) is met by the block alone, fed at its M9 pins as above.
The chip's own drop to those pins adds to the block's, so the chip must keep its share to what the 2%
leaves.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - Shift mode
     - Setup uncertainty assumed
     - Mean arrival at the registers, SS
     - Mean arrival at the registers, FF
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - 30 ps
     - 368.4 ps (run 022)
     - 218.3 ps (run 022)
   * - ``hclk``
     - 400 MHz
     - 100 MHz
     - 75 ps
     - 159.3 ps (run 022)
     - 92.0 ps (run 022)

The mean arrival is the insertion delay that the top must balance. The block's registers see each clock on
average that long after its pin, so the chip clock must reach ``clk`` that much earlier than it reaches the
clusterer's and the sorter's registers, and ``hclk`` that much earlier than the AHB master's. The skew
inside the block and the latency of each macro clock pin are in ``reports/6_final_clock.rpt``. In run 022
the registers on ``clk`` see the clock 321.5 to 414.9 ps after the pin at SS (190.0 to 253.6 ps at FF). The
SRAM clock pins lie 42.0 ps before the mean (the histogram buffer) to 17.7 ps after it (bank 1) at SS.

The two clocks need no phase or frequency relation. Every crossing between them is inside the block (the
configuration and status handshakes). The block's constraints bound those paths to 1 ns without clock
latency and do not check their hold, and the chip constraints must treat them the same way rather than as
synchronous paths. Jitter at the block pins must fit within the uncertainties above. The hold uncertainty is
8 ps.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Side
     - Budget outside the block
     - Inside the block
   * - cell stream from the clusterer
     - west
     - ``cell_data`` and ``cell_valid`` arrive 650 ps after the edge, ``cell_ready`` is used 650 ps before
       the next
     - captured straight into flops, ``cell_ready`` from one flop
   * - subcluster records to the sorter
     - east
     - ``sub_data`` and ``sub_valid`` used 450 ps before the edge, ``sub_ready`` arrives 450 ps after it
     - outputs from flops, ``sub_ready`` into a skid register
   * - AHB-Lite slave
     - south
     - 1.25 ns each way on ``hclk``
     - registered address phase, no wait states

Every budget counts from the mean arrival of its clock at the block's registers, at each corner. All
minimum delays are 0. The clusterer drives its lane mux unregistered to save a cycle of its own latency, and
its 650 ps includes that mux and the wire to the west pins. This leaves the block about 320 ps, enough only
to capture. The sorter may drive ``sub_ready`` from logic within its 450 ps.

In the delivered SDC each port delay is written against one register clock pin, the one nearest the mean
arrival at both corners, as ``-reference_pin``. A comment above each clock's ports names the pin and gives
the mean arrival at SS and FF. The timer counts from that pin's late arrival for setup and its early
arrival for hold, which is slightly more pessimistic than the mean. With the Liberty models the block's
registers are hidden, so a chip SDC gives each budget against the clock at the block pin instead. At a
corner with mean arrival L, the inputs arrive by 650 + L ps (``sub_ready`` 450 + L ps, AHB 1250 + L ps) and
no earlier than L. The outputs are used 650 - L ps (records 450 - L ps, AHB 1250 - L ps) before the next
edge and must stay valid for L ps after it.

The block's own hold requirement at its inputs is given below as a time after the clock edge at the block
pin, so that the top can check it directly against its earliest arrivals. It is the worst input of each
interface, from OpenSTA on the delivered netlist, SPEF and functional SDC of run 022 with the input delays
set to 0 at the clock pin, one corner a session (``make input-hold``, ``reports/7_input_hold.rpt``), and
includes the 8 ps hold uncertainty and the OCV derates. 22 of the 52 AHB inputs have no hold path, since the
block does not read them (``haddr[1:0]``, ``htrans[0]``, ``hsize``, ``hwdata[31:16]``).

.. list-table::
   :header-rows: 1

   * - Inputs
     - Clock
     - Hold after the pin edge, SS
     - Hold after the pin edge, FF
   * - AHB inputs
     - ``hclk``
     - 109.3 ps (``haddr[10]``)
     - 74.9 ps (``haddr[10]``)
   * - ``cell_data``, ``cell_valid``
     - ``clk``
     - 296.4 ps (``cell_valid``)
     - 194.1 ps (``cell_data[49]``)
   * - ``sub_ready``
     - ``clk``
     - 220.1 ps
     - 164.6 ps

The budgets above assume no arrival before L, which is later than each of these figures. The cell stream
has the least to spare: at FF it may change no earlier than 194.1 ps after the ``clk`` edge at the pin,
24.2 ps before the mean arrival.

The AHB window is 4 KB (``haddr[11:0]``). The chip decoder asserts ``hsel`` for it. Every access completes
with no wait state and an OKAY response, and ``hsize`` is not decoded. ``hreadyout``, ``hresp`` and
``hrdata`` bits 27 to 29 and 31 are constant, and ``haddr[1:0]``, ``htrans[0]``, ``hsize`` and
``hwdata[31:16]`` are not read, so these ports have no timing arcs.

Resets and configuration
------------------------

Each reset may be asserted alone, and each clock must run while its reset is asserted.

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_n`` alone
     - It may fall at any time. The core enters reset at the third rising edge of ``clk`` after the fall,
       and ``cell_ready`` and ``sub_valid`` are low from that edge. The core leaves reset at the third
       rising edge after the rise, and ``rst_n`` must stay low for at least 8 ``clk`` cycles. The open
       clusters, the clusters in flight and the counters are lost. AHB accesses complete as usual.
     - The core takes the register values on the next handshake round, and ``cell_ready`` rises once they
       have arrived, within the bound of the interface specification (Cell stream).
   * - ``hresetn`` alone
     - It may be asserted at any time and is released synchronously to ``hclk``, as the interface
       specification gives it (Resets). The registers take their reset values, accesses are ignored and
       read 0, and the core goes on with its last configuration.
     - The reset values are sent to the core, which uses them from the next cluster entering pass 1, so
       software must write its settings again. An access in the first ``hclk`` cycle is served.

Neither reset alone causes a false configuration or status transfer. We power up as follows:

#. Start ``clk`` and ``hclk`` with ``rst_n`` and ``hresetn`` low.
#. Release ``hresetn`` synchronously to ``hclk``.
#. Read ``ID`` (0x4353_5501) and ``PARAM``, and write ``THRESHOLD``, ``VALLEY``, ``MAP_SHIFT``,
   ``IDLE_LIMIT``, ``LAT_MIN`` and ``CTRL`` (``enable`` and ``sat_veto``). Accesses complete while ``rst_n``
   is still low.
#. Release ``rst_n``.

In this order the first cluster is processed under the programmed settings. If ``rst_n`` is released first,
the core starts with the reset values, and a later write applies from some cluster onward within 40
``clk`` cycles. ``MAP_SIDE`` is fixed at 6 in the delivered netlist and reads back in ``PARAM``.

``CTRL[1]`` (``sat_veto``) resets to 0. When it is set, a saturated cluster gets no longitudinal split and
is split laterally or not at all (interface specification, Longitudinal test). The bit takes effect, like
every other setting, from the next cluster that enters pass 1.

Scan
----

The block has full scan with eight chains from ``scan_in[7:0]`` to ``scan_out[7:0]``, stitched by placement.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Scan input clock
     - Output
   * - 0
     - 2,065 (207 ``hclk`` flops first)
     - ``hclk``, then ``clk`` after the lockup latch
     - inverted (odd length)
   * - 1 to 5
     - 2,065 each
     - ``clk``
     - inverted (odd length)
   * - 6 and 7
     - 2,064 each
     - ``clk``
     - as shifted in (even length)

The stitch gives 2,065 flops on chains 0 to 5 and 2,064 on chains 6 and 7 (16,518 in all). Within 16 um
tiles a chain takes one clock gate's registers at a time. The chains are reordered once the tree is built.
Within each 16 um stretch, the runs of one gate go in falling order of their clock arrival at FF, with the
lengths, ends and parity of the stitch. In run 022 that took the chain wire from 48.4 to 51.6 mm
(``reports/4_cts_scan_order.rpt``). Every stage inverts, because the scan flops have only a QN
output, so the parity in the table follows from the length and the patterns must allow for it. A tester
pattern must take the chain lengths from ``reports/scan_chains.rpt`` of the delivered database.

- Chain 0 starts with the 207 ``hclk`` flops, so ``scan_in[0]`` is timed on ``hclk``. A lockup latch on
  ``hclk``, open while it is low, follows the last of them, and ``clk`` flops make up the rest of the chain.
- ``scan_en`` must be held high for the whole shift, from before the first shift edge to after the last.
  It also opens every clock gate, and the shift mode is timed with it constant at 1.
- Both clocks are pulsed during shift, at 100 MHz from one tester clock. The shift constraints time them as
  one clock.
- ``scan_en`` is low in function mode.

Timing views and corners
------------------------

Timing closes at SS (0.63 V, 100 C) with 5% OCV, and hold is also checked at FF. ASAP7 has one set of
extraction rules, so the SS and FF parasitics are the same extraction. None of the views is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/csu/views/``
     - Read back by
   * - layout
     - ``csu_top.gds``
     - KLayout: top cell and outline against the frozen die
   * - abstract
     - ``csu_top.lef``
     - OpenROAD: size, pin sides and layers against the floorplan, supply straps
   * - Liberty timing model, SS and FF
     - ``csu_top_slow.lib``, ``csu_top_fast.lib``
     - OpenSTA: ports against the LEF, arcs against the port budgets in a wrapper
   * - netlist
     - ``csu_top.v``
     - OpenROAD: links against the kit, cell count against the final database
   * - parasitics, SS and FF
     - ``csu_top_slow.spef``, ``csu_top_fast.spef``
     - OpenSTA: every loaded driver annotated
   * - constraints, function and shift modes
     - ``csu_func.sdc``, ``csu_shift.sdc``
     - OpenSTA: read alone on the netlist and parasitics, with no warning and no unconstrained endpoint,
       and in shift mode a setup and a hold check at every scan input

The read-back results are in ``reports/7_views_*.rpt``, and a view that cannot be read makes ``make views``
fail. The delivered SDC sources nothing, and differs from the block's own SDC only in its port delays and in
propagating the clocks unconditionally. In shift mode both hold the scan flops' SE pins at 1 and leave the
``scan_en`` port free. OpenSTA passes no rising edge through the kit's clock gate once its SE pin is
constant, so a case on the port would leave every register behind a gate untimed. With the case on the SE
pins the gates are timed as open, and ``scan_en`` is checked at their SE pins like any gate enable.
OpenSTA then times the scan input of every scan flop for setup and hold, and the read-back fails on any
scan input without both checks. ``scan_en`` enters the block through a single port buffer,
``scan_en_port_buffer``, so sign-off times exactly the shift constraints that are handed off.

The Liberty models are written in function mode, each in a session that loads only its own corner, from
the functional SDC without driving cells. Note the following limits of the models:

- Each output has one clock-to-output arc, taken from the longest path at that corner, so hold at an output
  is optimistic in the fast model. Hold should be signed off flat, with the netlist and SPEF.
- The input setup and hold arcs are single values, taken at the ideal input slew.
- The clock pins carry the tree's shortest and longest insertion as clock tree paths, not the mean.
- ``VDD`` and ``VSS`` appear as plain inputs without arcs.

SRAM assumptions
----------------

The SRAM macros come with typical-only timing and power views, and the kit has no layout for them, so they
stay empty in the GDS. At the SS and FF corners their timing arcs are derated by 10%, late for setup and
early for hold, so clock to output is taken as 240 ps instead of 218 ps in the setup checks. Every path
through a macro in the Liberty models and the timing reports rests on that assumption. The IR analysis adds
2 mW to each list bank and 1.5 mW to the histogram buffer on top of their Liberty power. The IR drop and the
SRAM part of every power figure are therefore estimates.

Known weaknesses
----------------

- The block signed off in run 022 with a hold margin of 5.1 ps at FF (``u_proc.u_pass1.profile[362]_reg``
  to ``u_proc.snapshot[638]_reg``, a scan input) and setup of 17.1 ps at SS. The top must check its
  earliest input arrivals against the hold figures under Ports and budgets, and drive ``scan_in`` no earlier
  than its SDC says.
- The ``rtl`` check rests 8 of 51,001 compare points (carry bits of the pass-2 lanes' carry-save outputs)
  on 20,000 random cycles rather than a proof (run 022).
- At most eight clusters are open at once, each of at most 255 cells. A ninth cluster is dropped and counted
  in ``NO_SLOT``.
- A long run of clusters under 16 cells runs below two cells per cycle once the 16-deep queues fill,
  because the histogram port takes eight cycles per cluster (plan, Pipeline and bandwidth).
- A cluster closed by the idle limit may leave in any order against other clusters' records.
- A configuration write gives no sign of when the core has taken it.
- The status counters are 16 bits, saturating, cleared only by ``rst_n``, and up to about 40 ``hclk``
  cycles old when read.
- In shift mode the fabric-to-core D pins of the configuration handshake have no hold check, because no D
  pin is captured while ``scan_en`` is high.
