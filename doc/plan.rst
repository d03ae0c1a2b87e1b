Cluster splitting unit: plan
============================

The cluster splitting unit takes calorimeter cells two per cycle from the clusterer, keeps each open
cluster as a linked list in a shared buffer, walks every closed cluster twice, and sends one or two
subcluster records per cluster to the sorter. It is one flat block, ``csu_top``, at 1.0 GHz in ASAP7 with
four ``fakeram_256x128`` list banks and one ``fakeram7_64x256`` histogram buffer. Its planned size is
about 97,000 standard cells, the frozen RTL's synthesized size, against a first estimate of 52,000 (see
Size). The behaviour at the ports and registers is given in the interface note.

Units
-----

.. list-table::
   :header-rows: 1

   * - Group
     - Modules
     - Work per cycle
   * - top
     - ``csu_top``, ``csu_reset_sync``
     - reset synchronizer, wiring
   * - registers
     - ``csu_ahb_regs``, ``csu_cdc_handshake``
     - AHB-Lite slave on ``hclk``, ``hresetn`` synchronizer, configuration and status handshakes
   * - cell store
     - ``csu_cell_store``, ``csu_ingest``, ``csu_free_pool``, ``csu_bank_ctrl``, ``csu_list_ram``,
       ``csu_list_walker`` (two)
     - two cells in, up to two block writes, two dependent block reads, one block freed
   * - cluster processing
     - ``csu_cluster_proc``, ``csu_pass1``, ``csu_hist_ctrl``, ``csu_hist_ram``, ``csu_split``,
       ``csu_pass2``, ``csu_moment_lane`` (two), ``csu_out``
     - one block into each pass, histogram words, split decision, moments, records
   * - wrappers
     - ``csu_clock_gate``, ``csu_sync``, ``csu_list_ram``, ``csu_hist_ram``
     - ICG, two-flop synchronizer, SRAM macros

Cell-list buffer
----------------

The buffer is a multi-queue shared buffer. Every open or closed cluster is a queue of fixed-size blocks
linked by pointers in one memory, with a pool of free blocks (M. Katevenis, CS-534 lecture notes,
University of Crete and FORTH, chapter 3 "Time Switching, Multi-Queue Memories, Shared Buffers, Output
Queueing Family", section 3.3 "Multiple Queues within a Buffer Memory" and section 3.5 "Shared Buffering
and the Output Queueing Family"). A block is one 128-bit word holding two cells and a pointer, so one
access moves two cells. This is the wide-word scheme of section 3.2 "Wide Memories for High Throughput,
Segmentation Overhead" of the same notes. Its overhead here is the 39 unused bits of each word and half a
block at the end of a cluster with an odd cell count.

Chains
~~~~~~

Each cluster is kept as two chains. Logical block j goes to chain ``j mod 2``, so a walk can start one read
per cycle while each chain's own pointer loop takes two cycles (the read, then a registered pointer).

A new block is linked in front of its chain's newest block. Its pointer is therefore known when it is
written, and no block is allocated ahead of its data. The walks visit a cluster newest block first. No result
depends on the order, because the sums commute and the saturating bins only add non-negative values. The
seed is captured at ingest and travels in the descriptor.

An odd cell waits in its cluster's slot register until the next cell of the cluster arrives, or until the
close, which writes it as a block with cell b invalid.

Banks and pairs
~~~~~~~~~~~~~~~

Logical block j is placed in bank ``(o + j) mod 4``, where o is the cluster's start bank. Banks 0 and 2 form
pair A, banks 1 and 3 pair B. Chain 0 therefore stays in one pair and chain 1 in the other, and a walk
alternates pairs every cycle.

When the preferred bank has no free block, the allocator takes the other bank of the same pair, and when
both are full, any bank with a free block. Any free block can therefore take any logical block, and the free
count that ``cell_ready`` uses is global. A walk treats a pointer into the other pair as a possible clash
with the other walk and arbitrates for that read.

Free pool
~~~~~~~~~

The free pool is a 1,024-bit bitmap in flops, one 256-bit word per bank, all free after reset. It serves up
to two allocations and one return per cycle. A free list kept as a linked list in the banks would cost a
bank read for each allocation and a bank write for each return, and the banks are already 75% busy at full
rate (see below). Each bank's finder works ahead and keeps a few free addresses ready, so that no
allocation waits on a search of 256 bits. Pass 2 returns each block after its read.

Capacity and ready margin
~~~~~~~~~~~~~~~~~~~~~~~~~

An open cluster holds at most 254 cells, since its 255th cell closes it. Eight open clusters hold at most
8 x 254 / 2 = 8 x 127 = 1,016 blocks, which leaves 8 of the 1,024 blocks.

``cell_ready`` is a flop, loaded at edge k from state as of edge k-1. The transfer at edge k (allowed by the
previous value) and the one at edge k+1 (allowed by this value) are not yet in that state, so two transfers
pass after the flop decides to fall. Each cell needs at most one block, so two transfers need at most four.
Ready is high only while the free blocks, less what accepted and not yet placed cells can need, are at
least four. Open clusters alone hold at most 1,016 blocks and leave at least 8 free, which is at least the
margin of 4 (1,016 + 4 = 1,020 of 1,024). Ready can therefore fall for lack of blocks only while closed
clusters hold some, and those drain through pass 2 once the sorter takes records, so closing never
deadlocks. A margin above 8 would break this.

Descriptor queue
~~~~~~~~~~~~~~~~

At a close the ingest forms the last block from the lane data and moves the slot's state (chain heads,
count, seed, flags, queued writes) into the 16-entry descriptor queue in the same cycle. The slot is free on
the next beat, and lane 1's tag match sees a slot that lane 0 opens or closes in the same beat.

A cell closes at most one cluster, so a transfer closes at most two and the two unstoppable transfers at
most four. Ready is high only while the free entries are at least the closes already in the ingest pipeline
plus four. A close by the idle limit holds ready low while it waits, and enters the queue once the free
entries cover it and the one transfer that ready still lets through. It therefore never takes an entry that
a cell close was promised, and a stream of cell closes cannot hold it out.

A stream of 8-cell clusters closes one cluster every 4 cycles, while the histogram port lets pass 1 take one
every 8 (see below). The queue gains one entry every 8 cycles and fills after about 16 x 8 = 128 cycles.
From then on ready throttles the stream to the rate of pass 1.

Bank write queues
~~~~~~~~~~~~~~~~~

Each bank has a write queue of four blocks. Writes take a bank only in a cycle when no walk reads it, and
each walk normally reads a given bank one cycle in four, so a queue drains about one block every two
cycles. Eight odd cells that complete blocks for the same bank in four beats would still overrun it. The
allocator therefore counts the blocks it has sent to each queue and skips a bank whose queue could not
take two more, in the same order of fallback as for a full bank. Ready also falls while the room left in
all four queues, less the blocks that accepted cells can still add, is below four.

Block and descriptor formats
----------------------------

A list word is one block: cell a in [38:0], cell b in [77:39], the next block of the same chain in [87:78]
(bank in the top two bits, row below), the valid bit of cell b in [88], and zeros above. Cell a is always
valid. A cell payload is the lane record's bits [38:0]. The macro has no write mask, so a block is written
once, whole.

A cluster of n cells has ``ceil(n/2)`` blocks. Block j (counted from 0 in arrival order) is on chain
``j mod 2``, so chain 0 holds ``ceil(blocks/2)`` of them and chain 1 the rest. The walks read a chain from
its head (newest block) back and stop by count, since no pointer value is reserved as an end mark.

The descriptor of a closed cluster (``desc_t`` in ``csu_pkg``) holds its tag, cell count, truncated bit,
seed x and y, and both chain heads.

Walker streams
--------------

The cell store feeds each pass one block per beat through a stream with credits. ``p1_valid`` (or
``p2_valid``) marks a beat, and ``beat_t`` carries both cells, the valid bit of cell b, the cluster's
descriptor and flags for its first and last beat. The receiver has ``BEAT_CREDITS`` (6) entries of input
buffer and pulses ``p1_credit`` (or ``p2_credit``) once for each entry it frees. The walker starts with
``BEAT_CREDITS`` credits, spends one for each block read that it starts, and never starts a read without
one, so every beat is accepted when it arrives.

The pass-1 walker sends a cluster's blocks only after all its block writes have reached the banks, since
its newest block is read first. The pass-2 walker sends a cluster only after the pass-1 walker has read it
whole, and returns each block to the free pool once it has read it.

The processing side holds a cluster's first beat in its input buffer until it has room for the cluster's
histogram words, and its pass 2 consumes beats only once the cluster's split decision is known. Stalls
therefore travel back through the credits. The cell store's queue between the two walks holds 32 clusters,
and the processing side keeps at most 28 clusters between its pass-1 input and the end of pass 2, so that
queue never overflows.

The configuration is sampled when a cluster's first beat enters pass 1 and travels with the cluster through
the split decision and pass 2. The histogram control keeps the settings that the split decision needs in a
side-table slot beside the cluster's histogram words: threshold, valley fraction, map shift, least map count,
seed, saturated bit and the saturation veto (``sat_veto``).

Pipeline and bandwidth
----------------------

At two cells per cycle the banks see one block write and two block reads (one per walk) per cycle, three
accesses against four single-port banks, or 75%. While both walks advance they never clash, because each
steps one bank per cycle from its own fixed phase. A clash costs one cycle of pass 1 at a cluster start, after
a stall or after a fallback pointer, since pass 2 wins. Writes take the banks that no walk reads, two per
cycle against an average need of one.

The histogram macro is single-ported and takes eight accesses per cluster (four writes of the pass-1
snapshot and four reads by the split decision). A cluster of n cells takes ``ceil(n/2)`` cycles in pass 1.

- A stream of 8-cell clusters needs 8 histogram cycles per 4 cycles of walk. The port serves the clusters
  back to back with no idle cycle between them, so the stream runs at one cluster every 8 cycles, or one
  cell per cycle. The 16-deep histogram and descriptor queues absorb shorter runs of small clusters. For
  this the hit map goes in histogram words 0 and 1, which the split reads first, and the next cluster's
  profile words follow as soon as the split no longer reads the previous profile. Pass 2 holds a cluster's
  last beat until the record queue has room for its records, and the queue's three entries cover the round
  trip of two records every 8 cycles.
- From 16 cells (8 blocks) upward a cluster's pass-1 time covers its eight accesses. A stream of 16-cell
  clusters loses at most one clash cycle a cluster and runs at 2 x 8 / 9 = 1.78 cells per cycle or more.
- The workload's clusters of 8 to 255 cells average (8 + 255) / 2 = 131.5 cells, or 66 blocks. The port is
  then busy 8 cycles in 66, about 12%, and does not limit the rate.
- One clash cycle per cluster gives pass 1 a rate of 2 x 66 / 67 = 1.97 cells per cycle, against the
  specification's 1.8.

Pass 1 accumulates each bin in one cycle, because successive blocks hit the same bin. The stage before
decodes layer and map bin to one-hot and forms E_a, E_b and E_a + E_b, so the bin stage is a 4:1 operand
select, one 16-bit saturating add and the register. The saturation uses the adder's carry out and needs no
separate compare. The bins take the core reset, with their clock gate opened for it, so that they hold no
unknown value ahead of the first beat's clear. At a cluster end the bins are copied to a snapshot register
while the next cluster loads its first operands, so back-to-back clusters cost no bubble.

The split decision reads the four histogram words and is pipelined over about 12 cycles, accepting a new
cluster every 8. It captures the cluster's side-table settings with the words, the veto as ``cap_veto``.
The longitudinal flag also requires ``!(cap_veto && cap_saturated)``, because a clipped energy profile has
no measured maxima or valley. With ``sat_veto`` set (``CTRL[1]``, reset 0) a saturated cluster can
therefore split only laterally. The lateral test counts hits and does not look at the bit.

Pass 2 finds each cell's subcluster (layer against the split layer, or squared distances in doubled
coordinates to the two seed-bin centres). Per lane, a three-stage pipeline then forms x² + y² and z², then
the partial products of E·x, E·y, E·z, E·(x² + y²) and E·z², and adds them in carry-save form into the
chosen subcluster's sums. The sums are resolved when the record is formed.

Latency budget
--------------

This is the planned budget for a lone n-cell cluster, measured from the edge that transfers its last cell
to the edge where its last record is valid. The latency run replaces it with measured figures.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles (planned)
   * - capture, tag match, last block written, descriptor queued and taken by the pass-1 walker
     - 8
   * - pass-1 walk
     - ceil(n/2)
   * - snapshot, four histogram writes, four reads
     - 10
   * - split decision
     - 12
   * - pass-2 walk
     - ceil(n/2)
   * - product pipeline, record queue, second record
     - 10
   * - total
     - 2 ceil(n/2) + 40

The margin against 2n + 48 is ``8 + 2n - 2 ceil(n/2)``. It is smallest, 8 cycles, for a one-cell
cluster, 16 cycles at 8 cells (48 against 64), and grows with n.

The testbench's latency run measures the built design:

.. list-table::
   :header-rows: 1

   * - n
     - Planned
     - Measured
     - Bound 2n + 48
   * - 1
     - 42
     - 36
     - 50
   * - 2
     - 42
     - 36
     - 52
   * - 8
     - 48
     - 43
     - 64
   * - 30
     - 70
     - 64
     - 108
   * - 255
     - 296
     - 290
     - 558

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Clock
     - Reset
     - While in reset
   * - core
     - ``clk``, 1.0 GHz
     - ``rst_n``, asynchronous at the pin, three flops in ``csu_reset_sync``, used synchronously
     - ``cell_ready`` and ``sub_valid`` low, core state reset, free pool all free
   * - fabric
     - ``hclk``, 400 MHz, asynchronous to ``clk``
     - ``hresetn``, two flops in ``u_hreset_sync`` for the gates and handshakes, used synchronously by the
       register file
     - registers at reset values, accesses ignored, ``hreadyout`` high

``rst_n`` acts on the third rising edge of ``clk`` after the pin changes, in both directions. From that
edge after a fall, ``cell_ready`` and ``sub_valid`` are low, so no handshake completes once the core is in
reset.

The rule for ``hresetn`` at the pin is the interface specification's (Resets). Because its assertion may
come at any point of an ``hclk`` cycle, it passes the two-flop synchronizer ``u_hreset_sync`` before it
reaches any clock-gate enable or flop of either handshake. A raw ``hresetn`` at a gate enable could give a
runt clock to a partly loaded register. The register file's own flops take the pin as a synchronous reset,
so that the first access after the release is served. After a pulse that spans a single ``hclk`` edge, the
registers' only reset load comes at the edge that ends that access's data phase, so a read whose data phase
ends with the synchronized reset low returns the reset values, and 0 from the status registers. A write whose data phase ends at an edge with ``hresetn`` low leaves its
register as it was until the reset load, so the pin also enters the registers' data inputs, never their gate
enables. ``hresetn`` reaches the ``clk`` domain only through
the configuration handshake.

Each clock must run while its reset is asserted. Both clocks run at 100 MHz in the shift mode.

Configuration crosses to ``clk`` by a four-phase request and acknowledge handshake that sends the whole
register set, round after round. A level crossing takes about three cycles of the receiving clock (two
synchronizer flops and a register), so a round takes about 2 x (3 ns + 7.5 ns) = 21 ns. A write waits at
most one round for the next request, which the core takes about 3 ns after it starts. With the AHB data
phase that is about 27 ns, within the interface's 40 cycles. The first transfer after ``hresetn`` ends must
reach the core within the same 40 ``clk`` cycles at the nominal clocks. Status returns the same way.

The whole set is resent because this makes every transfer complete in itself. The core never tracks which
register changed, and either reset recovers on the next round without software. At worst a reset in mid
round repeats a transfer of the same values. The transfer register loads only when a request starts and
has no reset, so it never changes while the other side can sample it. The core's copy loads only from a
completed transfer, and ``cell_ready`` stays low after ``rst_n`` until the first one has arrived.

While ``hresetn`` is asserted the core keeps its last configuration. The reset values follow on the next
round after it ends, so what is read back is what is in use.

Timing plan
-----------

Timing closes at SS, 0.63 V, 100 C with 5% OCV, with 30 ps of setup uncertainty on ``clk``, 75 ps on
``hclk`` and 8 ps of hold uncertainty. Hold is also checked at FF. The SDC is in ps and fF, one file per
mode, arranged by clock and interface. The SRAM views are typical only, so the macro timing arcs carry a
10% derate.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Structure
   * - cell stream in
     - 1000 - 650 = 350 ps, about 320 ps after uncertainty and derate
     - lanes captured straight into flops placed at the west pins
   * - ``cell_ready`` out
     - 350 ps for clock insertion, clock to output and the wire
     - one flop at the west pins, computed a cycle ahead from registered slot, free-pool, queue and
       write-queue state
   * - ``sub_data``, ``sub_valid`` out
     - 1000 - 450 = 550 ps
     - flops at the east pins
   * - ``sub_ready`` in
     - 550 ps less 30 ps
     - skid register at the east pins
   * - AHB in and out
     - 1.25 ns of the 2.5 ns period each way, less 75 ps
     - registered address phase, one read mux to ``hrdata``
   * - dependent list walk
     - macro clock to output 218 ps, 240 ps with derate, leaving 1000 - 240 - 30 = 730 ps to the pointer
       flop
     - pointer registered between the macro output and the next address, inside the pair's channel
   * - lane-valid fan-out
     - one cycle
     - valids registered one stage ahead and replicated per lane and unit, so each copy drives one unit's
       gate enables and isolation
   * - pass-1 bin
     - one cycle, a 4:1 select and a 16-bit saturating add
     - one-hot decode and operand sums in the stage before
   * - pass-2 products
     - three stages
     - squares, partial products, carry-save accumulate

A budget of about 800 ps of logic per stage allows about 18 levels of simple gates, so a 16-bit add with a
compare and a mux does not fit in one stage. The input ports have a minimum delay of 0, so the port flops
need hold buffers worth the clock insertion delay. They come out of the input budget.

Floorplan
---------

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is a 3:2 rectangle at 53% utilization. Utilization is counted as the sign-off placement figure
counts it, as standard cells with taps plus macros over the core. It is judged on the final routed database
without fill or decap.

The design synthesizes to about twice the planned size (see Size), so the trial outline is sized from the
synthesized area at ``MAP_SIDE`` 6 rather than from the plan's 7,600 um² of cells.

.. list-table::
   :header-rows: 1

   * - Item
     - um²
   * - standard cells after scan, 12,750 + 16,262 x 0.073 (SDFHx1 over DFFHQNx1)
     - 13,940
   * - growth to the routed database (tree, hold buffers, repair), 8 to 24%
     - 1,115 to 3,346
   * - four banks, 4 x 16.72 x 84.0
     - 5,618
   * - histogram macro, 33.25 x 46.8
     - 1,556
   * - total at 15% growth, 13,940 x 1.15 + 7,174
     - 23,205
   * - core at 53%, 23,205 / 0.53
     - 43,783

A 3:2 core of 43,783 um² is sqrt(1.5 x 43,783) = 256.3 um wide and 170.9 um high. With the height at the
nearest step of the 2.16 um macro grid and the die at exactly 3:2, the trial core is 258.12 x 170.64 um
(44,046 um², 632 rows) inside a 2.16 um margin, so the die is 262.44 x 174.96 um. Across the growth range
it gives (15,055 + 7,174) / 44,046 = 50% to (17,286 + 7,174) / 44,046 = 56%. Taps at the kit's 25 um
spacing add 170 um² (5,838 cells). The placed database of run 002 stands at 48.6%, before the tree and
routing.

The plan's estimate had given a trial core of 212.76 x 140.16 um, in which the synthesized cells and the
macros alone filled 78% (run 001). The frozen outline is derived at RTL freeze in the same way from the
routed cell area of the first full pass.

Frozen outline
~~~~~~~~~~~~~~

The RTL is frozen after run 006, the first full pass. Its routed database holds 15,600.8 um² of standard
cells with taps and 7,174.0 um² of macros (sign-off ``placement``), 22,774.8 um² in all, which is 52.1% of
the trial core. At 53% the core needs 22,774.8 / 0.53 = 42,971 um², and a 3:2 core of that area is
sqrt(1.5 x 42,971) = 253.9 um wide and 169.3 um high. The die keeps its 2.16 um margin and exact 3:2
ratio, with its height on the 2.16 um macro grid: 78 steps give a die of 259.20 x 172.80 um and a core of
254.88 x 168.48 um (4,720 sites, 624 rows), 42,942 um², in which the routed area of run 006 stands at
53.0%. The frozen die area is 44,789.8 um². The macro placement follows from the core outline as above.
Run 008 on the frozen outline routed at 53.0% (15,418.4 um² of cells with taps), and sign-off passed.
The utilization check allows one point either way (429 um²), which covers the 1.2% change in cell area
between runs 006 and 008 that the scan order and the repair margins made.

Macros
~~~~~~

The macros' signal pins are all on one vertical edge (267 on a bank, 521 on the histogram macro), on M4.
Each pair of banks is mirrored around a channel of 18 um, so both banks face it. The channel holds the
pair's address and write-data muxes, the read capture and the walkers' pointer registers, which keeps the
dependent walk loop short.

The floorplan script places the macros from the core outline:

- Pair A starts 0.19 of the core width (49.0 um) in from the west core edge, which leaves about a fifth of
  the core to the ingest strip.
- Pair B follows after a slot of a tenth of the core width.
- Every bank x is snapped down to the site grid, and the banks' tops sit on the highest 2.16 um grid line
  below the core's north edge, 0.24 um under it.
- The histogram macro sits in the north-east corner with its pins facing west, its east edge within a site
  of the core edge and its top on the same grid.

=================  ================  ===========  ==========================
Instance           Macro             Orientation  Lower left, die (um)
=================  ================  ===========  ==========================
bank 0 (pair A)    fakeram_256x128   MY           (51.19, 88.56)
bank 2 (pair A)    fakeram_256x128   R0           (85.91, 88.56)
bank 1 (pair B)    fakeram_256x128   MY           (128.41, 88.56)
bank 3 (pair B)    fakeram_256x128   R0           (163.13, 88.56)
histogram buffer   fakeram7_64x256   R0           (227.02, 125.28)
=================  ================  ===========  ==========================

Macro corners sit on a 2.16 um grid in y, a common multiple of the row height and the M4 pitch, so rows
stay whole and every pin is on a track. Between the histogram macro's pin edge (x = 227.0) and the back of
bank 3 (x = 179.9) there are 47.2 um of free rows, more than the 25 um that its 521 pins and their hold
buffers need.

The backs of banks 2 and 1 face each other across a slot of 25.8 um (x 102.6 to 128.4). The slot keeps its
rows and takes logic. The floorplan script removes the slot's rows and end caps only when it is narrower
than 14 um, because such rows get no taps of their own.

Each macro input needs about five hold buffers, because the macros' 50 ps hold time is covered by buffers
of about 10 ps at FF. A pair's channel takes 2 x 138 inputs (clock aside), about 1,400 buffers of 0.06 to
0.09 um², or under 10% of its 1,512 um². A halo of 1.08 um (four rows) cuts the rows around each macro and
is kept this short on the pin side so that the buffers sit close to the pins. In front of each macro's
input pins a soft blockage keeps room for five buffers per input at half density free of logic until hold
repair after the clock tree. It is 2.28 um deep over y 127.8 to 171.9 at a bank (138 inputs) and 7.12 um
deep over y 144.8 to 171.9 at the histogram macro (264 inputs).

Regions
~~~~~~~

Each region was planned between 25 and 50% local density. The regions are not fenced, and the placer
spreads the cells toward its target density of 52%. The measured column gives the mean and the range of
the 10 um bins of the placed density map of run 002 within each region.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Bounds (um, die)
     - Density, mean (bins)
   * - west strip
     - ingest, free pool
     - x 0 to 51, y 32 to 173
     - 36% (0 to 49%)
   * - south-west
     - registers, handshakes, reset synchronizer
     - x 0 to 51, y 0 to 32
     - 2% (0 to 19%)
   * - pair channels
     - bank control, write queues
     - two of 18 x 84, at x 68 and 145
     - 29% and 35% (6 to 48%)
   * - slot between the pairs
     - cells of the regions below
     - x 103 to 128, y 88 to 173
     - 40% (29 to 46%)
   * - below pair A
     - walkers, pass 1
     - x 51 to 115, y 0 to 88
     - 38% (0 to 52%)
   * - below pair B
     - pass 2
     - x 115 to 180, y 0 to 88
     - 43% (0 to 50%)
   * - east
     - split decision, histogram control, output
     - x 180 to 260, y 0 to 125
     - 45% (4 to 54%)
   * - histogram front
     - histogram control, split decision
     - x 180 to 227, y 125 to 173
     - 40% (2 to 52%)

No bin exceeds 54%, and the ten bins above 50% lie below pair A and east of bank 3. Bins under
25% are the south-west corner, which the registers and handshakes (about 1,000 cells) leave nearly empty,
the bottom row of bins, the north-west corner of the west strip and the hold buffer strips in front of the
macro pins.

Pins
~~~~

The floorplan script spreads each group evenly over its range, derived from the core, and moves every pin
to its nearest track. West and east pins are on M4, south pins on M5.

========  ==================================================  ======  ======================================
Side      Ports                                               Pins    Place (um, die)
========  ==================================================  ======  ======================================
west      ``cell_valid``, ``cell_ready``, ``cell_data``       102     y 19.2 to 155.7, a tenth of the core
                                                                      height in from each end
east      ``sub_valid``, ``sub_ready``, ``sub_data``          218     y 6.2 to 122.3, 4 um above the core
                                                                      edge to 3 um below the histogram
                                                                      macro
south     AHB-Lite, ``hclk``, ``hresetn``                     88      x 8.2 to 92.5, 6 um in from the core
                                                                      edge to 0.35 of the core width
south     ``clk``, ``rst_n``                                  2       x 131.2 and 133.2, core centre
south     ``scan_en``, ``scan_in``, ``scan_out``              17      x 157.0 to 234.5, 0.6 to 0.9 of the
                                                                      core width
========  ==================================================  ======  ======================================

Clock structure
~~~~~~~~~~~~~~~

``clk`` enters at the south centre and drives one tree, with the clock gates placed by their registers. The
macros' clock pins are balanced with the register tree, not on a tree of their own. ``hclk`` is a small tree
in the south-west.

Each SRAM hangs on the ungated part of the tree by a short chain of BUFx4, whose length is corrected until
the clock pin lands at the registers' mean arrival at SS less an advance. The advance trades the SRAM's
input paths against its output paths:

- A bank's eight address pins are its setup-critical inputs, fed from the walkers' credit logic. The read
  data goes into a walker's pointer register with 340 ps or more to spare, and no path runs from one SRAM to
  another within a cycle. An earlier bank clock moves slack from the address path to the read path and gives
  the write data pins, which need 50 ps of hold, the same amount less to find in hold buffers.
- Before repair the banks' address paths were 22 to 42 ps short of setup, so the banks take no advance.
- The histogram buffer has no address loop and 138 ps of input setup before repair, so it takes 60 ps.

The figures are in runs/010.

Placement
~~~~~~~~~

Global placement is the plain routability-driven placement at a target density of 0.52. The stage stops if
the target is less than 0.05 above the uniform density, which is 0.46 for the synthesized netlist on the
frozen outline, so the target is the lowest that passes, two points above the highest local density planned
for a region. Timing is left to the repair that follows (port buffers, design rule
repair, setup repair with a 20 ps margin, hold repair with a 10 ps margin) and to detailed placement.

After the tree and again on global routes, hold is repaired to a margin for each class of endpoint. Each
margin is the ECO's 5 ps target on extracted parasitics plus the 95th percentile of that class's loss from
global routes to extraction in run 008: 8 ps on scan inputs, 13 ps on all other endpoints, and 12 ps more
on the SRAM inputs, given as hold uncertainty on their clock pins. The ECO repairs the rest.

We dropped timing-driven global placement because it took 2,660 s on the ``MAP_SIDE`` 8 netlist, mostly in
its rebuffering passes, which CI cannot carry. The plain placement with repair met setup and hold with ideal
clocks on the trial outline (run 002).

Power grid
----------

The standard-cell rails are on M1 and M2. Straps run on M5, M6 and M7, and a mesh on M8 and M9 carries the
supplies only. The core M5 straps also run over the macros and drop onto their M4 supply pins. Signals
route on M2 to M7. Each pitch holds one VDD and one VSS strap.

=====  ==========  ==========  ============  ==========
Layer  Direction   Width (um)  Spacing (um)  Pitch (um)
=====  ==========  ==========  ============  ==========
M1     rows        0.018                     0.54
M2     rows        0.018                     0.54
M5     vertical    0.12        0.072         5.4
M6     horizontal  0.288       0.096         5.4
M7     vertical    0.544       4.856         10.8
M8     horizontal  1.6         4.4           12.0
M9     vertical    1.6         4.4           12.0
=====  ==========  ==========  ============  ==========

The M5 offset of 3.5 um keeps every M5 pair clear of the macro edges, where the M4 pins could take no via.
The M6 to M7 and M8 to M9 vias use cut pitches of 0.078 and 0.114 um, because the default arrays break the
cut spacing of the DRC deck.

The static drop limit is the specification's 2% per rail, 14 mV of the 0.7 V typical supply on each of VDD
and VSS. The IR analysis feeds each rail through bumps on a 50 um pitch. VDD bumps sit at
(25 + 50i, 25 + 50j) um and VSS bumps at (50 + 50i, 50 + 50j) um, so the rails are staggered by 25 um in x
and y. A bump counts where its 16 um pad lies inside the die, which gives 15 bumps a rail on the trial
outline. Each bump is modelled as the M9 strap segments of its net under its pad, with five feed points
4 um apart along each segment, because a point source per bump holds 2% only to about 33 mW.
``make bumps`` writes the feed points (105 a rail) into ``signoff/power.toml`` from the floorplan database,
so the model follows the outline.

Sign-off adds ``power.macro_mw`` to the power in a macro's Liberty file. We set it so that each macro counts
at least the specification's estimate on top of its Liberty power.

================  ===========  ========================
Macro             Count        Added by sign-off
================  ===========  ========================
list bank         4            2 mW each (estimate)
histogram buffer  1            1.5 mW (estimate)
================  ===========  ========================

The full-load estimate of run 003 is 14.953 mW of standard cells and 14.135 mW of macros from their Liberty
views. It was taken at TT from the workload run's activity on the synthesized netlist, without clock tree or
parasitics, and the macro figure rests on the typical-only SRAM views, so both are estimates. With the
9.5 mW that sign-off adds, the IR analysis sees about 39 mW. The routed database's sign-off drop is given in
the integration notes, Power grid and IR drop.

Clock gating and scan
---------------------

Registers are written in groups behind ``csu_clock_gate``, whose enable is the group's load condition and
whose test enable is ``scan_en``. Every unit takes ``scan_en`` for that purpose only. At least 90% of flops
sit behind a gate, so every data register group is gated and plain flops are kept to a few control bits. A
gated group with a reset value must include the reset in its enable, because a synchronous reset only acts
on a clock edge. On ``hclk`` that term is the output of ``u_hreset_sync``, never the ``hresetn`` pin (see
Clocks and resets).

Resets are synchronous, so every flip-flop has a scan twin. The floorplan stage rebuilds each
``DFFHQNx*`` flop as its ``SDFHx*`` twin with SI tied to its own QN, because the stock scan replacement does
not handle the ASAP7 flops. Scan is full. ``make scan`` stitches the placed database before the clock tree:

- The flops are ordered along one Hilbert curve over the core, which starts in the south-west next to the
  fabric registers, and the order is cut into eight chains of 2,064 to 2,065 flops (16,518 in all, run
  022). A load takes 20.7 us at 100 MHz.
- The 207 ``hclk`` flops sit at the head of chain 0. A lockup latch on ``hclk``, open while it is low,
  follows the last of them, and ``clk`` flops make up the rest of the chain.
- No chain ends on a synchronizer stage that feeds another stage (the first stage of ``csu_sync``, the
  first two of ``csu_reset_sync``), so such a stage never drives a port. The chain's last other flop moves
  to the end instead.
- The RTL ties ``scan_out`` low, and the stitch replaces the tie with a buffer from the chain's last flop.
- Once the clock tree is built, each chain is reordered within every stretch that stays inside a 16 um
  box, so that the runs of one clock gate come in falling order of their clock arrival at FF. A hop
  between gates then goes from a later branch to an earlier one and needs no hold buffer. Lengths, ends
  and parity stay as stitched.

The ``SDFHx*`` twins have only a QN output, so every stage inverts. A chain of odd length (chains 0 to 5)
returns its scan input inverted, and one of even length (chains 6 and 7) returns it unchanged.

Operand isolation and Vt mix
----------------------------

Every operand register of the pass-2 multipliers belongs to one lane and loads only on that lane's valid,
so on a cycle without a valid cell in a lane none of that lane's operands change. The assignment stage keeps
its own copy of the cluster's ``delta_col`` and ``delta_row`` in each lane for this reason, since the
cluster's register loads at a first beat whose second lane may be empty.

LVT and RVT cells are used freely. SLVT is kept to the critical paths (the walk loop, the pass-1 bin and
the products) and must stay at or below 32% of cells, counted on the final netlist.

Size
----

The planned size is about 97,000 cells with 16,300 flops, by group as below. The first estimate was 52,000
cells and 11,700 flops. Synthesis of the finished RTL gave about twice that, for the causes listed after
the table, so the plan takes the synthesized size of the frozen RTL at ``MAP_SIDE`` 6. The function is
neither padded nor cut to meet a count. The block stays under the specification's ceiling of 104,000 cells.

.. list-table::
   :header-rows: 1

   * - Group
     - First estimate
     - Planned (frozen RTL, ``MAP_SIDE`` 6, run 008)
     - ``MAP_SIDE`` 8 (run 001)
   * - cell store (ingest, free pool, bank control and write queues, walkers)
     - 20,000
     - 40,698
     - 40,692
   * - cluster processing (pass 1, histogram control, split decision, pass 2, output)
     - 26,500
     - 57,033
     - 61,955
   * - registers, handshakes and reset
     - 2,000
     - 1,054
     - 1,036
   * - clock gates, resets, repair buffers
     - 3,500
     - gates in the groups
     - gates in the groups
   * - whole block
     - 52,000
     - 96,668
     - 101,581
   * - flip-flops
     - 11,700
     - 16,262
     - 17,147

The group counts are taken in the hierarchy before flattening and include the macros, so they add up to
more than the whole block, which is counted after flattening. Repair buffers come only with placement.

The main causes of the size are:

- The split decision compares every map bin with its eight neighbours in one stage and keeps the two
  greatest maxima with a tree of comparators (about 21,700 cells at ``MAP_SIDE`` 8).
- Pass 1 holds a 16-bit saturating adder with a 4:1 operand select for each of the 32 layers and each map
  bin, and a snapshot of all of them (about 17,500 cells at ``MAP_SIDE`` 8).
- The cell store keeps its descriptor, pass-2 and bank write queues and the 1,024-bit free bitmap in flops
  with wide read multiplexers.

The hit map, its snapshot and the lateral test grow with ``MAP_SIDE`` squared. ``MAP_SIDE`` is therefore
6, the bottom of its range of 6 to 8 and the value nearest the first estimate. Throughput does not depend
on it. Hold buffers at the macro inputs (about 4,100 from 816 inputs) and at the port flops, and
repair buffers, come on top and are part of the growth allowed in the floorplan.

Earlier implementations
-----------------------

ECO 1 added the saturation veto as a functional ECO on the routed database of release 1.2's RTL, and the
speed grade ``csu_1100`` implemented release 1.3's RTL with ``clk`` at 909 ps. Their files
(``eco/eco1/``, ``grade/csu_1100/``, ``constraints/csu_1100_func.sdc``, ``signoff/csu_eco1.toml`` and
``signoff/csu_1100.toml``) stay in the tree outside the build and CI, and run at commit dc5f599. Their
records are runs 014 to 019.
