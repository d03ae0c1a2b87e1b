Interface
=========

This note specifies what is seen at the ports and registers of ``csu_top``. It is the reference for the
testbench and the reference model. Where the order of two events is left free, it says so.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, synchronized inside
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 400 MHz, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - fabric reset, active low, asserted at any time and released synchronously to ``hclk``, as the AMBA 3
       AHB-Lite Protocol Specification defines HRESETn (Reset)
   * - ``cell_valid``, ``cell_ready``, ``cell_data``
     - in, out, in
     - 1, 1, 100
     - ``clk``
     - cell stream from the clusterer
   * - ``sub_valid``, ``sub_ready``, ``sub_data``
     - out, in, out
     - 1, 1, 216
     - ``clk``
     - subcluster records to the sorter
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata``, ``hready``
     - in
     - 1, 12, 2, 1, 3, 32, 1
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hrdata``, ``hresp``
     - out
     - 1, 32, 1
     - ``hclk``
     - AHB-Lite slave outputs, 4 KB window
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     -
     - scan shift enable and eight chains; ``scan_en`` is low in functional mode

Cell stream
-----------

A transfer takes place on a rising edge of ``clk`` where ``cell_valid`` and ``cell_ready`` are both high.
It carries two lanes, lane 0 in ``cell_data[49:0]`` and lane 1 in ``cell_data[99:50]``. A lane counts only
when its own valid bit is set.

.. list-table:: Lane record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [15:0]
     - energy E
     - unsigned
   * - [24:16]
     - x
     - two's complement
   * - [33:25]
     - y
     - two's complement
   * - [38:34]
     - layer z
     - unsigned, 0 to 31
   * - [46:39]
     - tag
     - cluster identifier
   * - [47]
     - first
     - seed cell, opens the cluster
   * - [48]
     - last
     - closes the cluster
   * - [49]
     - valid
     - lane carries a cell

The cells of a transfer are applied in lane order: lane 0, then lane 1, with the one exception for free
slots given below. Transfers are applied in order. ``cell_ready`` is a register output. It is low while the
core is in reset, after the reset until the first configuration transfer has reached the core (within 40
``clk`` cycles at the nominal clocks), while the ``enable`` register bit is 0, while a close by the idle
limit waits to enter the queue of closed clusters, and while the cell-list buffer, its bank write queues or
the queue of closed clusters could not take two more full transfers.
Otherwise it is high. The last three terms are given exactly under Buffer and ``cell_ready`` below. The
source may hold ``cell_valid`` low at any time; a transfer with neither lane valid is accepted and does
nothing.

Open clusters
~~~~~~~~~~~~~

Up to eight clusters are open at once, each in a slot. A cluster's cells are counted from 1. Each cell is
handled by the first row of this table that matches it.

.. list-table::
   :header-rows: 1

   * - Cell
     - Tag open
     - Outcome
   * - first and last
     - yes
     - the open cluster is closed as truncated; the cell is dropped
   * - first
     - yes
     - the open cluster is closed as truncated; a new cluster opens in the same slot with this cell as its seed
   * - first (with or without last)
     - no
     - a new cluster opens with this cell as its seed, if a slot is free; otherwise the cell is dropped and
       counted as having found no slot; with last it closes at once as a one-cell cluster
   * - last
     - yes
     - the cell is added and the cluster closes
   * - neither
     - yes
     - the cell is added; if it is the 255th cell, the cluster closes as truncated
   * - not first
     - no
     - the cell is dropped

A first cell that needs a slot may take one that the other lane of the same transfer frees, whichever lane
that is. This is the one exception to the lane order. With eight clusters open, a transfer that carries a
first cell for a new tag in lane 0 and the last cell of an open cluster in lane 1 therefore opens the new
cluster in the freed slot. A slot is freed by a last cell, by a 255th cell, and by a first-and-last cell on
an open tag, of a cluster that was open before the transfer. A one-cell cluster leaves its slot free for the
other lane. A truncation by a first cell keeps its slot.

Every dropped cell is counted in ``DROPPED``. A cell refused for lack of a slot is counted in ``NO_SLOT`` as
well. Later cells of a refused cluster find no open tag and are dropped and counted in turn. Malformed input
never stalls the block and never changes another cluster's records.

Idle limit
~~~~~~~~~~

Each open slot counts the cycles in which ``cell_ready`` is high and the slot receives no cell. The count
restarts at 0 when the slot receives a cell. When the count reaches ``IDLE_LIMIT`` (nonzero), the cluster is
closed as truncated. A transfer on a later edge finds its tag closed. Cycles with ``cell_ready`` low do not
count, so a stalled sorter never expires a cluster that is still receiving cells. The slot becomes free for a
new cluster once the close has entered the queue of closed clusters. With room in the queue, a first cell can
take the slot from the second edge after the count reaches the limit, and from the fourth at the latest, and
``cell_ready`` is low at one or two edges from the third. While the queue is full, the close waits with
``cell_ready`` low, and enters the queue once it has room. ``IDLE_LIMIT`` of 0 turns the limit off. After a change of ``IDLE_LIMIT``, a slot at or past
the new limit closes within that limit once it is in use.

Buffer and ``cell_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~

The cell-list buffer holds 1,024 blocks of two cells in four banks of 256. A stored cell is one that the
table above adds to a cluster or opens a cluster with; a dropped cell takes no block. Each cluster takes
``ceil(s / 2)`` blocks for its ``s`` stored cells, from its first cell on: while it is open with an odd count,
its newest cell is held aside and counts as a whole block. A cluster's blocks are returned one at a time
while its second pass reads them, which is after its close and before its first record is offered on
``sub_valid``. The free count ``F`` (``STATUS[26:16]``) is 1,024 less the blocks written, plus the blocks
returned.

Number the rising edges of ``clk``. For an edge ``t``:

- ``n(t)``: the lanes with their valid bit set in the transfer at ``t``, stored or dropped; 0 with no
  transfer.
- ``U(t)``: the sum of ``ceil(s / 2)`` over every cluster, with ``s`` its cells stored by transfers at edges
  up to ``t``.
- ``R(t)``: the blocks returned at edges up to ``t``.
- ``K(t)``: the clusters closed by transfers at edges up to ``t``, of any kind, and by the idle limit.
- ``D(t)``: the closed clusters that have begun their first pass by edge ``t``.

``cell_ready`` is high at edge ``t``, so that a transfer can take place there, exactly when the conditions
above (reset, configuration, ``enable``, a waiting close by the idle limit) allow it and all three of these
terms hold:

A. Buffer: ``1024 - U(t-3) + R(t-2) >= n(t-2) + 4``.
B. Queue of closed clusters (16 entries): ``16 - K(t-3) + D(t-2) >= n(t-2) + c(t-2) + 4``, where ``c(t-2)``
   counts the closes among the cells of the transfer at ``t-2``.
C. Bank write path: the sum over the four banks of the smaller of the bank's free-block addresses held
   ready (at most 4) and the free places in its write queue (at most 4) is at least
   ``n(t-2) + w(t-3) + 4``, where ``w(t-3)`` is the number of blocks that the transfer at ``t-3`` completes
   (0 to 2).

The 4 in each term is the reserve for the two transfers, of two cells each, that the source can still make
at ``t-1`` and ``t`` before it sees ``cell_ready`` low. ``n(t-2)`` and ``w(t-3)`` are the cells and blocks
still on their way from the port into the buffer.

Term A can be followed at the ports, and ``cell_ready`` is never high where it fails. Terms B and C hold
internal counts whose timing the interface leaves free (the progress of the two passes and the spread of
blocks over the banks), so they are given as bounds. Each can only lower ``cell_ready`` earlier than A does:

- B holds while at most 8 closed clusters wait for their first pass, and fails while 13 or more wait. The
  first pass takes the oldest waiting cluster once it has finished the one before, within the limit given
  below.
- C holds while every bank has at least 2 addresses ready and 2 free queue places. Each bank keeps up to 4
  of its free blocks ready and refills one a cycle; its write queue drains one block a cycle unless either
  pass is reading that bank. Consecutive blocks of a cluster go to consecutive banks, and each new cluster
  starts one bank further on; a block goes to another bank only when its own has no address ready or fewer
  than 2 free queue places. C can therefore fail before A only when the last free blocks lie unevenly over
  the banks, more than 4 in some bank, or while the passes read the list. When every bank holds at most 4
  free blocks, all ready, and neither pass is reading, the left side of C equals ``F``, and A, which also
  counts the odd cells held aside, decides.

A bench can thus predict the edge at which ``cell_ready`` falls. The first pass takes a new cluster only
while fewer than 22 clusters lie between the start of their first pass and the end of their second, and a
histogram slot is free, and the beats of up to six more clusters can wait at its input. With ``sub_ready``
held low, the second pass stops once the record queues between it and the port are full, so the first pass
stops too, and a block is returned only after ``sub_ready`` rises again. When ``sub_ready`` has been low since
before the last close and at most 22 closed clusters hold blocks, the list
is quiet within 64 cycles per such cluster and 2 per block they hold after the last close: no block is read
or returned, and ``F`` stays as it is, and as ``STATUS`` shows it, until a cluster closes or ``sub_ready``
rises. From such a quiet edge ``t0``, with every transfer carrying two cells of one cluster and none of them
closing it, and while no bank holds more than 4 of the free blocks, ``cell_ready`` falls exactly at the first
edge ``t`` where
``F(t0) - h(t0) - (U(t-3) - U(t0)) < n(t-2) + 4``, with ``h(t0)`` the open clusters that hold an odd cell aside
at ``t0``. Where a bank holds more than 4 of the free blocks, term C can lower ``cell_ready`` earlier.

Processing
----------

Each closed cluster is processed whole under one configuration. The configuration that applies is the one
in use in the core when the cluster enters its first pass over the cell list. A write to the configuration
registers therefore changes the processing of clusters from some cluster onwards, once, in close order.

Seed and coordinates
~~~~~~~~~~~~~~~~~~~~

The seed is the cluster's first cell. For a cell, ``dx = x - seed_x`` and ``dy = y - seed_y`` (10-bit
signed). With ``S`` the map side (parameter ``MAP_SIDE``, 6 to 8), ``h = floor(S / 2)`` and ``s`` the
``MAP_SHIFT`` register, the cell's map column is ``c = (dx >>> s) + h`` and its row is ``r = (dy >>> s) + h``
(arithmetic shift, rounding toward minus infinity). A cell whose ``c`` and ``r`` both lie in ``0 .. S-1``
falls in bin ``i = r * S + c``; other cells fall in no bin.

Pass 1 profiles
~~~~~~~~~~~~~~~

- Energy profile ``P[z]``, z = 0 to 31: the sum of E over the cluster's cells of layer z, saturating at
  65,535.
- Hit map ``H[i]``, i = 0 to S*S-1: the number of the cluster's cells in bin i. A count can reach 255 but not
  exceed it, since a cluster has at most 255 cells, so the 8-bit saturating count never clips.
- The cluster is marked saturated when any ``P[z]`` clipped.

Longitudinal test
~~~~~~~~~~~~~~~~~

With ``T`` the ``THRESHOLD`` register, layer z is a layer maximum when all of these hold:

- ``P[z] > T``,
- z = 0 or ``P[z] > P[z-1]``,
- z = 31 or ``P[z] >= P[z+1]``.

On a plateau only its lowest layer can qualify, so two layer maxima are never adjacent. Peak A is the layer
maximum with the greatest ``P``, peak B the greatest of the others; ties go to the lower layer. The valley
``V`` is the least ``P`` strictly between A and B, and the split layer ``v`` is the lowest layer between them
that holds ``V``. With ``k`` the ``VALLEY`` register (1, 2 or 3 for 1/2, 1/4 or 1/8), the longitudinal test
passes when there are at least two layer maxima, ``k`` is not 0 and ``V <= min(P[A], P[B]) >> k``.

The test also fails for a saturated cluster when ``sat_veto`` (``CTRL[1]``) is set in the cluster's
configuration. A clipped profile has no measured maxima or valley, so its layer split is not trusted. The
lateral test counts hits and is not affected, so such a cluster gets kind 2 where the lateral test passes and
kind 0 otherwise. Its saturated bit is sent either way.

Lateral test
~~~~~~~~~~~~

With ``L = max(LAT_MIN, 1)``, bin i is a map maximum when ``H[i] >= L`` and, for each of its up to eight
neighbours j inside the map, ``H[i] > H[j]`` where ``j < i`` and ``H[i] >= H[j]`` where ``j > i``. Two
neighbouring bins can never both be maxima, so any two maxima are at least two bins apart. Maximum A is the
one with the greatest count, maximum B the greatest of the others; ties go to the lower index. The lateral
test passes when there are at least two map maxima.

Decision and assignment
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lateral
     - Longitudinal
     - Kind
     - Subcluster 0
     - Subcluster 1
   * - passes
     - any
     - 2 (lateral)
     - cells with ``dA <= dB``
     - the other cells
   * - fails
     - passes
     - 1 (longitudinal)
     - cells with ``z <= v``
     - cells with ``z > v``
   * - fails
     - fails
     - 0 (none)
     - all cells
     - none

For the lateral split the distances are taken in doubled coordinates, so that bin centres are integers.
The centre of column c is ``2*seed_x + ((2*(c - h) + 1) << s) - 1``, likewise for row r with ``seed_y``, and
``dA = (2x - cxA)^2 + (2y - cyA)^2`` for maximum A, ``dB`` likewise for B. Every cell is assigned, including
those outside the map. Each subcluster of a split holds at least one cell.

Records
-------

.. list-table:: ``sub_data``
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [7:0]
     - tag
     -
   * - [8]
     - subcluster index
     - 0 or 1
   * - [9]
     - last record of the cluster
     -
   * - [11:10]
     - split kind
     - 0 none, 1 longitudinal, 2 lateral
   * - [12]
     - truncated
     -
   * - [13]
     - saturated
     -
   * - [21:14]
     - cell count n
     - unsigned
   * - [45:22]
     - sum of E
     - unsigned
   * - [78:46]
     - sum of E*x
     - signed
   * - [111:79]
     - sum of E*y
     - signed
   * - [140:112]
     - sum of E*z
     - unsigned
   * - [181:141]
     - sum of E*(x*x + y*y)
     - unsigned
   * - [215:182]
     - sum of E*z*z
     - unsigned

Sums run over the subcluster's cells and are exact; no sum can overflow its field. A cluster gives one
record (index 0, last set) without a split, and two with one: index 0 and then index 1, with last set on
index 1 only. Both records of a cluster carry the same tag, kind, truncated and saturated bits.

Records leave in the order in which their clusters closed. Within a transfer a lane 0 close comes before a
lane 1 close, and a truncation by a first cell is ordered at that cell. A cluster closed by the idle limit
is the exception: the order of its record against the records of other clusters is free.

``sub_valid``, once high, stays high with ``sub_data`` unchanged until a rising edge of ``clk`` where
``sub_ready`` is high. The sorter may hold ``sub_ready`` low for any time; the block then stops taking
cells once its buffer fills, and loses nothing.

Throughput and latency
----------------------

- Sustained workload (clusters of 8 to 255 cells, eight open, both lanes full while cells remain, sorter
  always ready): at least 1.8 accepted cells per cycle on average.
- A lone n-cell cluster, with the block otherwise empty and the sorter ready: its last record is valid
  within 2n + 48 cycles of the edge that transferred its last cell.

Registers
---------

The slave answers every access with no wait state and an OKAY response. It takes an address phase only
when ``hsel``, ``hready`` and ``htrans[1]`` are high, as AHB-Lite defines it. Registers are 32 bits wide and
are read and written whole: ``hsize`` is not decoded, and a write of any size takes the whole of ``hwdata``.
A read of an unmapped address returns 0. A write to an unmapped address or to a read-only register is
ignored. A read that follows a write to the
same register returns the written value.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_5501
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x1
     - [0] enable: 0 holds ``cell_ready`` low; accepted clusters are still processed.
       [1] ``sat_veto``: 1 fails the longitudinal test of a saturated cluster
   * - 0x008
     - ``THRESHOLD``
     - RW
     - 0x400
     - [15:0] longitudinal threshold T
   * - 0x00C
     - ``VALLEY``
     - RW
     - 0x1
     - [1:0] valley fraction k: 1/2, 1/4, 1/8 for 1 to 3; 0 turns the longitudinal test off
   * - 0x010
     - ``MAP_SHIFT``
     - RW
     - 0x3
     - [2:0] map bin shift s
   * - 0x014
     - ``IDLE_LIMIT``
     - RW
     - 0x1000
     - [15:0] slot idle limit in cycles; 0 turns it off
   * - 0x018
     - ``LAT_MIN``
     - RW
     - 0x2
     - [7:0] least count of a map maximum
   * - 0x020
     - ``STATUS``
     - RO
     - 0
     - [3:0] open clusters, [26:16] free blocks. A cluster closed by the idle limit leaves the open count
       when its close enters the queue of closed clusters.
   * - 0x024
     - ``DROPPED``
     - RO
     - 0
     - [15:0] dropped cells, saturating
   * - 0x028
     - ``NO_SLOT``
     - RO
     - 0
     - [15:0] first cells refused for lack of a slot, saturating
   * - 0x02C
     - ``TRUNCATED``
     - RO
     - 0
     - [15:0] clusters closed as truncated, saturating. A close by the idle limit is counted when it enters
       the queue of closed clusters.
   * - 0x030
     - ``CLUSTERS``
     - RO
     - 0
     - [15:0] clusters closed, saturating. A close by the idle limit is counted when it enters the queue of
       closed clusters.
   * - 0x034
     - ``RECORDS``
     - RO
     - 0
     - [15:0] records sent, saturating
   * - 0x038
     - ``PARAM``
     - RO
     - ``MAP_SIDE``
     - [3:0] map side

Unused bits read as 0. The status registers read 0 from the reset until the first status transfer, so
``STATUS`` shows 1,024 free blocks only from then on (see Buffer and ``cell_ready``). The configuration
registers (``CTRL`` to ``LAT_MIN``) are sent to the core as one set, over and over, by a request and
acknowledge handshake. A write reaches the core within 40 ``clk`` cycles at the nominal clocks. The status
registers (``STATUS`` to ``RECORDS``) are returned the same way and show the core's counters as they were at
most 40 ``hclk`` cycles earlier at the nominal clocks. The counters are cleared by ``rst_n`` only.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After it ends
   * - ``rst_n`` alone
     - The pin is synchronized, so the core enters reset at the third rising edge of ``clk`` after ``rst_n``
       falls, and leaves it at the third after ``rst_n`` rises; ``clk`` must run, and ``rst_n`` must stay
       low for at least 8 cycles. From that edge ``cell_ready`` and ``sub_valid`` are low, so a transfer at
       that edge is the last that can complete, and its cells are lost with the rest. The open clusters, the
       buffer contents, the clusters in flight and the counters are lost. AHB accesses complete as usual; the status registers keep their last
       values.
     - The core takes the configuration from the next handshake, which carries the values that the registers
       hold; ``cell_ready`` rises once it has arrived. A transfer in the first cycle in which ``cell_ready``
       is high is accepted like any other.
   * - ``hresetn`` alone
     - Accesses are ignored and read 0 from the first edge of ``hclk`` with ``hresetn`` low. The pin is
       synchronized for the configuration and status handshakes, so the registers return to their reset
       values at the third edge. The core keeps the configuration it last received and goes on processing
       and taking cells. A write that has not reached the core when ``hresetn`` is asserted may be lost.
     - The reset values are sent to the core, which uses them from the next cluster that enters pass 1
       after they arrive. A write in the first ``hclk`` cycles after the reset can travel in the same
       transfer as the other registers' reset values, so that the core never sees its register's reset
       value, or in the next one. A cluster that entered pass 1 before that keeps the configuration it started
       with, ``sat_veto`` included. The status registers read 0 until the next status transfer, within 40 ``hclk``
       cycles. An access in the first ``hclk`` cycle after the reset is served like any other.

Neither reset alone causes a false configuration or status transfer.
