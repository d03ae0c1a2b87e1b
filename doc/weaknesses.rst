Known weaknesses
================

- The design is about twice the first estimate of 52,000 cells (run 001). The split decision's one-stage
  map comparisons, the pass-1 bins with their snapshot and the cell store's queues in flip-flops drive it.
  The plan takes the frozen RTL's 97,000 as the planned size.
- One mutant of the sign-off draw survives. It clocks the split's decision-queue entry 0 on the falling
  edge, which changes nothing in a cycle-based simulation because its inputs hold for the whole cycle. A
  one-block leak of bank 2 (row 53) is caught by the ``full_buffer`` run, because ``cell_ready`` then
  falls one edge before the buffer term of the interface specification says.
- The testbench sees the ports only, so it cannot tell in which bank a block lands. The bank write-queue
  case rests on the cell store's assertion that no queue overflows. The exact fall of ``cell_ready`` in the
  ``full_buffer`` run rests on the specification's statement that the banks stay balanced in that setting.
  It held for the run's 24 seeds that were tried, and the bank term is otherwise given only as a bound.
- The last phase of the ``full_buffer`` run, in which one bank pair runs out of free blocks first, rests on
  counts that the ports do not show. That 6 of its 28 held clusters reach the record queues and 22 keep their
  blocks, and that 12 blocks find neither their own bank nor its partner ready, was counted only in a copy of
  the free pool that reports those cases. A change to the record queues or the first pass's limits could
  leave the phase with fewer such blocks, and no check would say so. Its ``STATUS`` check has a lower bound
  only.
- The bench has twelve runs, the most that sign-off allows, so a further case must extend a run.
- The SRAM timing and power come from typical-only views, so paths into them and their power are estimates.
- The ``rtl`` check proves all but 8 of 51,001 compare points (run 022). Those 8 (carry bits of the pass-2 lanes'
  carry-save outputs) rest on 20,000 random cycles.
- Standard cells draw 25.300 mW at full load (run 022), against the target of 24.69 mW. The
  clock tree, 6.85 mW of it, keeps the BUFx16f root buffer that the builder also takes for every branch
  above the sink clusters, because the BUFx8 root took utilization to 51.7% (run 011). The ECO stage's LVT
  to RVT step for power ends 0.3 ps under its 20 ps setup floor (run 012) and is undone whole, so only the
  SLVT to LVT swaps stand. A revert limited to the paths under the floor was not tried.
- The ECO stage's power recovery undoes a whole step when the worst setup slack ends below its floor, the
  lower of 20 ps and the slack that the stage started from. Its revert takes the swapped cells on the
  failing paths only, so it cannot mend a loss that comes from a swapped load beside the path. On run
  024's working layouts both steps ended less than 0.1 ps under a 9.2 ps start and were undone, which left
  14.9% of the cells SLVT, and full load came to 25.654 mW.
- Sign-off's hold at FF is 5.1 ps (run 022), at a snapshot register's scan input. The ECO stage's hold
  target is 5 ps, so the block leaves little of the few ps that flat timing at the top can lose.
- The tree stage's closing line counts the hold buffers by the resizer's own report (674 in run 012),
  which is fewer than it places (2,677). ``scripts/hold_buffers.tcl`` counts the instances.
- The flow repairs hold with the functional SDC only. The scan flops' SI pins keep their hold checks
  there, so the chains are repaired too. In shift mode the core tree's extra 150 ps made the three
  fabric-to-core D pins of the configuration handshake miss hold by up to 180 ps, and their hold is cut in
  the shift SDC because no D pin is captured while ``scan_en`` is high. OpenROAD's multi-mode timing could
  not be used to repair both modes in one session, because the shift SDC's port delays collide with the
  functional ones.
- The Liberty models give each output one clock-to-output arc, so hold at the outputs reads optimistic in
  the fast model.
- The cell stream must hold its value for 194.1 ps after the ``clk`` edge at the pin at FF (296.4 ps at
  SS; run 022, ``make input-hold``), against a budget that assumes no arrival before the mean clock
  arrival. The top must check its earliest arrivals against these figures (integration notes, Ports and
  budgets).
- The bench cannot see when a cluster enters pass 1, so it accepts a switch of ``sat_veto`` at any single
  point in close order. A cluster that closes within about 40 cycles of a ``CTRL`` write or of the end of
  ``hresetn`` may use either setting. The veto shows only on purpose-built saturated clusters, and the
  mutant that reads the bit from side-table slot 0 is caught by the ``fabric_reset`` run alone.
- With a ``CTRL`` write in the first ``hclk`` cycle after ``hresetn``, the specification does not say
  whether the reset values reach the core on their own first. The bench accepts either.
- The power figures come from the ``workload`` run, in which ``sat_veto`` stays 0.
- Every close by the idle limit holds ``cell_ready`` low at one or two edges, even when the queue of closed
  clusters has room, so an abandoned cluster costs the stream up to two transfers.
- An ``hresetn`` pulse that spans a single ``hclk`` edge can be missed by the synchronizer, which then keeps
  the configuration, while the register file's access flops do see it and drop the access in flight.
- The bench's one-edge ``hresetn`` pulses come at a single phase of the configuration round, and the
  ``STATUS`` value that the pulse must clear is nonzero through the free-block count alone.
- ``scripts/operand_isolation.sh`` takes the edge at which pass 2 takes a beat from pass 2's own read pointer.
  A take on a wrong edge that agreed with the clock gates would go unseen.
- ``scripts/hresetn_paths.sh`` allows ``hresetn`` into every flop outside the handshakes, among them the
  register file's access flops, which take it as a synchronous reset by design, and the configuration
  registers, whose data inputs it holds at a write that it cuts.
- Pass 2's subcluster accumulators (count, energy and moments) have no reset and are cleared by a select
  on a cluster's first beat. They reach only the record's data, which ``scripts/reset_xcheck.sh`` does not
  judge, so a four-state simulation of a netlist could show unknown record data after reset that the check
  does not report.
- The tree stage does not keep every register clock pin within 60 ps at TT, the corner at which sign-off
  reads that limit and which the flow's repairs do not load. In run 022 a level-4 buffer of the register
  tree drove 24 flops 25 to 36 um away at 75 to 100 ps, and in run 024 six record port registers 47 to 63
  um away at 69 to 73 ps. The slew stage mends such pins on the routed database, ahead of the ECO stage,
  with a faster flavour or a twin of the driving buffer placed at the pins. The twin keeps the tree's
  depth but not its balance, so the ECO stage's repair must absorb the skew that it leaves, and no stage
  checks the slew at TT after the ECO.
- The detailed route of the slew and ECO stages can stop on a pin without an access point (DRT-1231) on
  a net that the stage did not touch. The stage then lists the pin's cell and runs again, which costs a
  whole attempt (run 021's first ECO attempt stopped at ``u_store.g_pass[31].stored[4]_reg/SE``, and run
  024's first slew attempt at ``u_store.g_pass[9].stored[48]_reg/SE``).
