Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Each row below is a fault shown by a failing case, with the fix
that the plan now carries and the test or run that must show it. Rows 1 to 13 are the findings of that
review. Rows a to e come from a second reading of the fixed plan.

Bench runs are those of ``tb/csu_tb.sv``, started with ``+test=NAME``. The cell store asserts that every
accepted cell is placed and that the free blocks never fall below what accepted cells can need. Flow runs
are named by the stage they reach. A row stays open until its test or run has passed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Behind a stalled sorter the buffer fills unevenly until pair A is full while pair B still has free
       blocks. The global free count keeps ``cell_ready`` high, the next block of a chain in pair A has no
       address, and accepted cells are lost.
     - high
     - When both banks of the preferred pair are full the allocator takes any free block. A walk treats a
       pointer into the other pair as a possible clash.
     - full_buffer run, last phase (one bank pair short of free blocks), and the cell store assertion that
       every accepted cell is placed
     - passes (bench, run 023)
   * - 2
     - Eight clusters are open. Lane 0 carries the last cell of one and lane 1 the first cell of a new one.
       The closing cluster kept its slot until its odd cell was written, so the new cluster found no slot
       and was dropped with all its cells.
     - high
     - The last block is formed from the lane data and the slot's state moves to the descriptor queue in
       the closing cycle. Lane 1 sees a slot that lane 0 opens or closes in the same beat.
     - lanes run (last and first in one beat with eight open, first two cells of a cluster in one beat)
     - passes (bench)
   * - 3
     - A stream of 8-cell clusters closes one every 4 cycles while pass 1 takes one every 8. The descriptor
       queue filled after about 130 cycles with under 100 blocks in use, ready stayed high, and the next
       close had no entry.
     - high
     - A registered count of free descriptor entries feeds the ready flop, with the reserve of row c.
     - small_clusters run, with and without sorter stalls
     - passes (bench)
   * - 4
     - A change of the bin shift applied at one stage boundary binned a cluster under one shift and placed
       its seed-bin centres under the other, so cells changed subcluster and the moments differed from the
       model.
     - high
     - The configuration is sampled when a cluster enters pass 1 and travels with it.
     - config run (each cluster matches the model under the old or the new setting, switching once in close
       order)
     - passes (bench)
   * - 5
     - A cluster whose last flag is lost never closes, so its slot is lost and later clusters are dropped as
       ninth clusters. A first flag that reuses the tag merges a new cluster into the stale one.
     - high
     - A first cell on an open tag closes the old cluster as truncated and opens the new one in that slot. A
       slot idle for ``IDLE_LIMIT`` cycles is closed as truncated.
     - malformed run (lost last flag, tag reuse, idle limit)
     - passes (bench)
   * - 6
     - After ``rst_n`` alone the core went back to default settings while the registers still read the
       written values, and nothing resent them. A ``hresetn`` just after a write cleared the request and the
       held data on one edge, so the core could sample the data while it changed.
     - high
     - The transfer register loads only when a request starts and has no reset. The ``hclk`` side resends
       its whole set after either reset, and ``cell_ready`` stays low after ``rst_n`` until that transfer
       arrives.
     - core_reset and fabric_reset runs (each reset alone in mid-traffic, read-back, the processing that
       follows)
     - passes (bench)
   * - 7
     - ``hresetn`` through a two-flop synchronizer kept the slave in reset for two ``hclk`` edges after the
       pin rose, while ``hreadyout``, high in reset, let the master complete a write that was then lost.
     - high
     - The register file's address-phase flops take ``hresetn`` directly as a synchronous reset, so the first
       access after the release is served. Only the clock-gate enables and the handshakes take it through
       ``u_hreset_sync`` (row R6).
     - fabric_reset run (write and read-back in the first ``hclk`` cycle after the reset), core_reset run
       (cell transfer in the first cycle that ``cell_ready`` is high)
     - passes (bench)
   * - 8
     - ``cell_ready`` is decided from state a cycle old, so two transfers of up to two blocks each go
       uncounted. With three free blocks and a margin of two, four blocks could be needed.
     - high
     - The margin is four blocks. Eight open clusters of 127 blocks plus the margin take 1,020 of 1,024.
     - backpressure run (eight clusters of 254 cells open, the buffer otherwise drained, then their last
       cells), cell store assertion on free blocks
     - passes (bench)
   * - 9
     - The core was sized from the scan netlist, but utilization is judged on the routed database. Hold
       buffers and 8 to 24% growth gave 55 to 59% in a 205 x 137 um core.
     - high
     - The trial core is sized at 15% growth from the synthesized area, not the estimate (258.12 x 170.64 um,
       runs/002). The frozen outline is derived at RTL freeze from the routed area of the first full pass.
     - utilization of the routed database on the frozen outline: 53.0% (run 008, sign-off ``placement``);
       52.1% of the trial core in the first routed pass (run 006)
     - passes (run 008)
   * - 10
     - The split decision, pass 2 and the output, about 20,000 cells, were planned in 4,059 um² below the
       histogram macro. That is 72% local density against 28% elsewhere.
     - medium
     - Pass 2 moves below pair B, and every region is planned between 25 and 50%.
     - density map of the placement on the frozen outline: no 10 um bin above 54% (run 008,
       ``reports/3_place_density.rpt``), as in run 002
     - passes (run 008)
   * - 11
     - With one source point per bump on a 50 um pitch, a 2% drop holds only to about 1.19 W/mm², about
       33 mW for the block, which the clock power of the flops and the macros approach. Sign-off also adds
       ``power.macro_mw`` to the macros' own Liberty power.
     - medium
     - Each bump is modelled as the M9 strap segments under its 16 um pad. A full-load estimate at the first
       placement sizes the straps, and ``macro_mw`` is set so that each macro counts at least its estimate.
     - IR figure on the frozen outline (run 008, sign-off ``ir``): 1.12% on VDD and 1.27% on VSS at 49.4 mW
     - passes (run 008)
   * - 12
     - In a two-stage pass-2 pipeline one stage needs two 9 x 9 squares and an add, the other a 16 x 18
       product with a 33-bit final adder. That is about 1.5 times the depth of 8 x 8 multipliers that
       already needed SLVT to meet 800 ps.
     - medium
     - Three stages, with the products added into the accumulators in carry-save form. The latency budget
       becomes about n + 40.
     - slack at SS on the pass-2 paths, extracted on the frozen outline (run 008: the block's worst setup
       slack is +15.8 ps), latency run
     - passes (run 008)
   * - 13
     - The histogram macro's 521 pins and their hold buffers faced the back of bank 3 across about 12 um.
     - medium
     - At least 25 um of free rows in front of its pins (47.2 um in the trial floorplan).
     - congestion map around the macro after global routing on the frozen outline (run 008,
       ``make congestion``): in the 25 um in front of its pins, mean usage 63.3%, 0.8% of bins at 90% or
       more, against 60.1% and 0.6% over the rest of the core off the macros; no overflow
     - passes (run 008)
   * - a
     - Behind a stalled sorter the block holds ``cell_ready`` low itself. The idle counters kept running, so
       good clusters still waiting for cells expired as truncated.
     - high
     - Idle cycles count only while ``cell_ready`` is high.
     - malformed run
     - passes (bench)
   * - b
     - Eight clusters are open. Lane 0 carries a first cell for a new tag and lane 1 the last cell of
       another cluster. Lane 0 found no slot, and the new cluster was dropped.
     - high
     - A first cell may take a slot that either lane frees in the same transfer, in either lane order.
     - lanes run
     - passes (bench)
   * - c
     - The descriptor queue kept a reserve of the closes in flight plus two. The two transfers that can no
       longer be stopped carry up to four closes, so two closes could find no entry.
     - high
     - The reserve is the closes in flight plus four. Closes by the idle limit wait for room beyond it.
     - lanes run
     - passes (bench)
   * - d
     - Eight odd cells that complete blocks for the same bank in four beats overrun that bank's write
       queue.
     - high
     - Each bank has a write queue of four blocks. The allocator skips a bank whose queue could not take two
       more, and ready falls while the room in all four queues cannot cover the blocks in flight.
     - lanes run, cell store assertion that every accepted cell is placed
     - passes (bench), see note
   * - e
     - A first-and-last cell on an open tag needed a block for the old cluster's odd cell and one for itself
       as a one-cell cluster. Two such cells in one beat needed four blocks.
     - high
     - The cell closes the old cluster as truncated and is itself dropped and counted.
     - lanes and malformed runs
     - passes (bench)

Operand isolation is a target of the plan rather than a finding. It is covered by the assertion in each
pass-2 moment lane that the operands hold on a cycle without a valid cell, and by the partial run.

Note on row d: the testbench sees the ports only, so it cannot tell in which bank a block lands. Its case
drives eight clusters with the same odd count to complete their blocks together, which makes a shared bank
likely but does not prove it. The cell store's assertion that no write queue overflows covers the rest in
every run.

Row 10: in the placed density map of run 008 (10 um bins) no bin exceeds 54%, and a few bins lie just over
the planned 50% beside the pass-1 and split logic, as in run 002. The bins under 25% are the south-west corner, the
bottom row, the north-west corner and the hold-buffer keep-outs. Row 12: the pass-2 paths met setup at the
slow corner with ideal clocks in run 002, and every path of run 008 meets it after extraction.

ECO 1
-----

The plan of ECO 1, which added the saturation veto to release 1.2's database, had the same review before
any change was made: it was read against the released RTL, flow and own scripts and the sign-off command's ``[frozen]``
and ``equiv`` checks, and worked through case by case. Bench runs here are those of the patched bench in
``build/csu_eco1/src/tb``, and the run records are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - E1
     - The new ``hclk`` flops (``CTRL[1]`` and the handshake's new source bit), stitched by nearness, would
       sit between ``clk`` flops with no lockup latch. Hold repair that reads only the functional SDC, which
       cuts hold from ``hclk`` to ``clk``, never sees that hop.
     - high
     - Every new flop goes into the chain just ahead of a flop of its own clock gate, so the two ``hclk``
       flops stay in the ``hclk`` segment ahead of the lockup latch (207 ``hclk`` flops there). The new hops
       are timed in both modes.
     - scan shift on the ECO database through all eight chains, shift-mode hold at FF on the new hops
     - passes (run 015)
   * - E2
     - The routed database is filled, so new cells have no free sites, and a removed fill cell could count
       as a moved start cell.
     - high
     - Only the fill runs under the new cells are removed (92 cells), and 80 fill cells go back into the
       gaps before detailed routing. ``[frozen]`` placement does not count fill, so it needs no ``except``.
     - ``[frozen]`` placement of the ECO database (0 changes), fill by kind in the run record
     - passes (run 015)
   * - E3
     - A field added at the bottom of ``cfg_t`` would shift every ``transfer_data`` and ``dst_data`` index,
       and synthesis of the patched copy could rename other registers.
     - high
     - ``sat_veto`` is the top field. The register names of both syntheses are compared before the
       database is touched, and only the 20 listed new registers may differ.
     - ``register_names.rpt`` of the ECO build, ``equiv`` on the ECO database
     - passes (run 015)
   * - E4
     - New sinks on the 16 per-slot gated clock nets and on the ``CTRL``, handshake and capture gates move
       the arrival of the old sinks, and ``clock_tree`` counts an added sink.
     - medium
     - The 20 added sinks are listed under ``except``. The arrival of the 232 old sinks on the 20 touched
       leaf nets is reported before and after, and hold is repaired only into and out of the new flops.
     - ``eco1_clock_arrivals.rpt``, hold at FF on the new and touched endpoints
     - passes (run 015)
   * - E5
     - ``hresetn`` alone clears ``CTRL[1]`` in mid-traffic, and nothing checks which clusters keep the veto.
     - medium
     - The Resets table states that a cluster keeps the configuration it entered pass 1 with. The bench
       checks one switch in close order, and a ``CTRL`` write and read in the first ``hclk`` cycle after the
       reset.
     - fabric_reset run
     - passes (bench)
   * - E6
     - ``dst_data[46]`` feeds 16 side-table flops across the block, near the driver's capacitance and slew
       limits, and the plan had no electrical or setup repair.
     - high
     - ``repair_design`` runs on the new nets on their global routes (it found nothing to repair), and
       setup is timed after extraction.
     - ``electrical`` and ``slack`` of the ECO sign-off
     - passes (run 015)
   * - E7
     - ``scan_shift.sh`` reads the chain report beside the database, and ``make signoff`` ran the own
       checks on the release only.
     - medium
     - The ECO's report stage traces the chain report from each ``scan_out``, and ``make signoff`` runs
       every own check on both databases.
     - scan shift on the ECO database
     - passes (run 015)
   * - E8
     - A new path repaired only to 0 ps passes the block but can fail in flat timing at the chip.
     - medium
     - Hold on the new paths is repaired at the flow's 13 ps margin on global routes, and every new or
       touched endpoint must keep 5 ps at FF in both modes after extraction, or the report stage fails.
     - ``eco1_func_endpoints.rpt`` and ``eco1_shift_endpoints.rpt``
     - passes (run 015)

The function itself is covered by the config run (saturated clusters with a layer split under
``sat_veto`` 0 and 1, a ``CTRL`` write in mid-traffic, read-back of bits [1:0], both resets), the core_reset
and fabric_reset runs, and by twelve mutants of the new lines in ``tests/faults``, each of which fails the
patched bench. The bench cannot see when a cluster enters pass 1, so a switch of the setting is accepted at
any single point in close order.

Speed grade
-----------

The plan of the 1.1 GHz grade, built from release 1.3's RTL, was reviewed the same way, with the
requirements, the whole plan, the sign-off command's timing, function and layout rules, the kit's Liberty
and release 1.3's figures.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - The outline is fixed, so one point of utilization is about 430 um² of cells, and release 1.3 sits
       at 52.2%, about 770 um² below 54%. Closing 91 ps on every path by sizing and buffering first grows
       the cell area by several percent, with more hold buffers behind the faster launch cells, so the
       utilization band fails before timing closes.
     - high
     - Threshold voltage first, on the setup-critical cones only, since it costs no area: the resizer's
       own order starts with the swap, the clock gates whose enables miss take the SLVT gate, and the
       release's power recovery then returns every cell with slack to a slower flavour. Sizing, buffering
       and useful skew come after, inside the 770 um², hold buffers included.
     - utilization and added cell area by kind at placement, global route and on the final database
     - closed: 52.2% on the final database, +8.5 um² over release 1.3 by kind, SLVT 7.2% (run 019)
   * - S2
     - The released bench derives ``hclk`` as 2.5 ``clk`` periods, and sign-off runs it at the first
       clock's period. At 909 ps ``hclk`` would run at 2,273 ps, faster than its SDC, so the bench's clock
       check and power fail.
     - high
     - The grade's bench copy holds ``hclk`` at 2,500 ps by a patch of that line alone
       (``grade/csu_1100/tb_hclk.patch``), applied after ECO 1's. ``tb/`` stays as released.
     - every bench run at ``clk`` 909 ps and ``hclk`` 2,500 ps, sign-off's ``design``, ``bench`` and
       ``power`` of ``csu_1100``, the own power and isolation scripts at the grade's clocks
     - closed: sign-off's ``design``, ``bench`` and ``power`` of ``csu_1100`` pass, own power and isolation pass at the grade's clocks (run 019)
   * - S3
     - The workload power behind the IR estimate is nearer 55 to 60 mW than the plan's 54 mW, since the
       macros' Liberty energy is charged on every edge and the grade adds cells.
     - low
     - The SRAM adders are scaled by frequency to 2.2 mW a bank and 1.65 mW for the histogram buffer,
       marked as estimates in ``signoff/power_1100.toml``, and the drop is taken from the grade's own
       database.
     - sign-off's ``ir`` of ``csu_1100``
     - closed: sign-off's ``ir`` of ``csu_1100`` passes with the scaled estimates (run 019)
   * - S4
     - The ``clocks`` item's window for registers on port paths narrows from 50 to 45.45 ps, the larger
       of 5% of the period and 30 ps.
     - medium
     - The window was read on release 1.3's tree in the first run, and every useful-skew move keeps the
       port registers inside it.
     - first run (run 016), sign-off's ``clocks`` of ``csu_1100``
     - closed: sign-off's ``clocks`` of ``csu_1100`` passes, 16 of 16 items, after the ECO stage's clock buffers at the moved flops (run 019)

Faults found in release 1.3
---------------------------

Seven faults were found in release 1.3's RTL after its sign-off, each shown by a failing case. The
design now carries the fixes below, and each test fails on release 1.3's RTL and passes on the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Eight clusters open, X with 2 cells. Lane 0 carries a first-and-last cell of a new tag, lane 1 the
       last cell of X. The one-cell cluster takes X's slot, and X's descriptor starts chain 0 at the other
       cluster's block, which both walks then return: "bank 0 row 2 freed twice".
     - high
     - A close in lane 1 takes lane 0's block of the same transfer as its chain head only when lane 0
       closes nothing in that transfer.
     - lanes run (counts 1 to 10, first-and-last and 255th-cell closes, both lane orders)
     - passes (bench)
   * - R2
     - One-cell clusters at full rate keep the queue of closed clusters at term B's margin, and a close
       by the idle limit, which waited for one more entry, never entered it. Slots stayed held, and new
       clusters were refused for lack of a slot.
     - high
     - ``cell_ready`` is low while a close by the idle limit waits, and the close needs only its own
       entry and block beyond the transfer that ``cell_ready`` still allows.
     - malformed run (idle closes in a one-cell stream, slot reuse 4 edges after an idle close)
     - passes (bench)
   * - R3
     - 8-cell clusters ran at 0.51 cells per cycle and 16-cell clusters at 1.36. The split held its
       capture register until its last stage, and the histogram port then served a cluster every 16
       cycles. Behind it, two record credits held each cluster's last beat in pass 2 for 9 cycles.
     - medium
     - The hit map takes histogram words 0 and 1 and is read first, the profile words follow as soon as
       the split no longer reads the previous profile, and reads start while the decision queue has room.
       The record queue has three entries.
     - small_clusters run (8-cell clusters at 1.0 cells per cycle at least, 16-cell at 1.78)
     - passes (bench)
   * - R4
     - ``cell_ready`` and ``sub_valid`` stayed high one edge into the core reset, and a transfer at the
       fourth edge after ``rst_n`` fell completed and was lost.
     - medium
     - The port flops take their reset from the synchronizer's second stage.
     - core_reset and config runs (no handshake at the fourth edge)
     - passes (bench)
   * - R5
     - The configuration handshake waited 31 ``hclk`` cycles after ``hresetn`` before its first request,
       so the first transfer reached the core about 80 ``clk`` cycles after the reset.
     - medium
     - Each handshake has its own hold-off, 6 source cycles for the configuration and 31 for the status.
     - every run's power-up (``cell_ready`` within 40 cycles), fabric_reset run (``CTRL`` written in the
       first ``hclk`` cycles after ``hresetn``)
     - passes (bench)
   * - R6
     - ``hresetn`` asserted just before an ``hclk`` edge at which a request starts could give the
       transfer register a runt clock while the request still rose, and the core would load a mix of two
       configurations.
     - high
     - ``u_hreset_sync`` synchronizes ``hresetn`` ahead of every clock-gate enable and handshake flop.
     - ``scripts/hresetn_paths.sh``, seen to fail on release 1.3's RTL
     - passes (CI)
   * - R7
     - A first beat with an empty second lane loaded the cluster's shared ``delta_col`` and ``delta_row``,
       which both lanes' assignment multipliers read, so lane 1's operands changed on 25 cycles without a
       cell in the partial run.
     - medium
     - Each assignment lane keeps its own copy of the deltas behind its lane's gate.
     - ``scripts/operand_isolation.sh``, with cells counted from the beats that enter pass 2
     - passes (run 022, final netlist)


Faults found in release 1.5
---------------------------

One fault was found in release 1.5's RTL after its sign-off. The design now carries the fix below, and its
test fails on release 1.5's RTL and passes on the fixed one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R8
     - A write whose data phase ended at the first ``hclk`` edge with ``hresetn`` low loaded ``hwdata``,
       which the master may change once the reset is asserted. A request that started at the next edge
       carried that value to the core before the reset values followed, so the core took ``enable`` 0 at
       rest, or processed clusters under a threshold or map shift of 0.
     - high
     - Each configuration register keeps its value when its write meets ``hresetn`` low, so the pin enters
       only the registers' data inputs, never a gate enable or a handshake flop.
     - fabric_reset run (``CTRL``, ``THRESHOLD`` and ``MAP_SHIFT`` writes cut by ``hresetn`` at 30
       ``hclk`` positions against the configuration round, ``hwdata`` 0 from the assertion)
     - passes (bench)

Faults found in release 1.6
---------------------------

One fault was found in release 1.6's netlists after its sign-off. The design now carries the fix below,
and its check fails on release 1.6's synthesized netlist and passes on the new one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R9
     - Pass 1's bins had no reset and were cleared by a select on a cluster's first beat. In the
       synthesized gates of one bin the select was merged into the adder in a form where a four-state
       simulation could not see the old value masked, so the power-up unknown passed the clear, reached
       the split decision and made ``sub_valid`` unknown after the first cluster. No port carried wrong
       data, but the four-state reset check that the requirements ask for failed.
     - low
     - The bins take the core reset, and their clock gate opens for it.
     - ``scripts/reset_xcheck.sh`` on the synthesized and on the final netlist (``make signoff`` runs both)
     - passes (run 022, both netlists)

Faults found in release 1.7
---------------------------

One fault was found in release 1.7's RTL after its sign-off. The design now carries the fix below, and the
bench's test of it fails on release 1.7's RTL and passes on the new one.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R10
     - An ``hresetn`` pulse that spans a single ``hclk`` edge gives the registers their reset load at the
       edge that ends the data phase of the first access after the release. A read in that access showed
       each configuration register's old value and the status registers' values from before the reset.
     - medium
     - A read whose data phase ends at an edge with the synchronized reset low shows the reset values, and
       the status registers read 0. The registers, the gate enables and the handshakes are unchanged.
     - fabric_reset run (one-edge pulses, each configuration register and status register read in the
       first ``hclk`` cycle after the release)
     - passes (bench)
