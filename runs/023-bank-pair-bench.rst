Run 023: a bench phase with one bank pair short, and release 1.7 from an empty build folder
==========================================================================================

The free pool gives a block whose own bank cannot take it to the bank's pair partner, and to the other
pair only when the partner cannot take it either (design review, row 1). A fault that inverts the
partner test passed all twelve bench runs. We counted the cases in a copy of the pool that reports them:
a block's own bank refused it a few dozen times in the workload, config, backpressure, fabric_reset,
core_reset and small_clusters runs, but never while its partner had no address ready, so the faulty
choice always landed on a usable bank.

Bench
-----

The ``full_buffer`` run has a fourth phase (41bd664). Behind the stalled sorter, 28 closed clusters
alternate between one block and two. Start banks alternate in parity from one cluster to the next, so
every one-block cluster lies in the same pair. Eight 255-cell clusters then fill the buffer in an order
that keeps the clusters at even places on an odd block count between rounds. The pair that holds the
one-block clusters runs out of free blocks while the other still has several in each bank. In this phase
``cell_ready`` is checked against term A of the interface specification as a bound only, because term C
may lower it earlier when the banks are uneven, and ``STATUS``, every record and the counters are checked
as in the earlier phases.

::

    full buffer: F 1005 before edge 5292, cell_ready fell at edge 6295, predicted 6295, 1002 blocks stored
    one pair short: F 991 before edge 10942, cell_ready fell at edge 11930, term A at 11931, 989 blocks stored
    counters one pair short: dropped 0 no_slot 0 truncated 0 clusters 80 records 95

The first phases' lines are unchanged, and the run grows from 8,440 to 14,128 cycles. All twelve runs
took 5.4 s together. In the counting copy of the pool, 12 blocks of the new phase find neither their own
bank nor its partner ready, 6 during the fill and 6 after the release.

Two faults in ``signoff/csu.toml`` hold the test. ``pool_partner_inverted`` is the inverted line alone,
and the pool's own assertion stops it first. ``pool_partner_inverted_ports`` also removes the pool's
assertions, so that only the ports can show it. Both fail the ``full_buffer`` run in sign-off's
``faults`` check:

::

    pool_partner_inverted pass caught by bench:run/test=full_buffer: %Error: csu_free_pool.sv:281: Assertion failed in csu_tb.dut.u_store.u_pool: second allocation found no bank
    pool_partner_inverted_ports pass caught by bench:run/test=full_buffer: BENCH FAIL cycle 12820: record mismatch, cluster 72 tag 200, 255 cells, closed at 12529, setting 1 of 2

With the fault, a block is given an address that its bank does not hold, which another cluster still
uses, so that cluster's cells are overwritten.

Layout and sign-off
-------------------

A clean clone at 2ea28a0, beside the locked limits' source, ran ``make final NUM_THREADS=8`` from an
empty build folder. The same clone, moved to d78b612, ran ``make signoff NUM_THREADS=8 SIGNOFF_JOBS=13
SIGNOFF_ARGS=--record`` in the same folder. Between the two commits only the bench, the faults, the
sign-off configuration and the documents changed, none of them an input of a layout stage, and every
stage kept its stamp. The flow files and the RTL are those of release 1.7 (17b282f).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 022
     - Run 023
   * - synthesis, cells without macros
     - 97,613
     - 97,613
   * - placement, setup at SS / hold at FF
     - +13.5 / +9.8 ps
     - +13.5 / +9.8 ps
   * - ECO stage
     - +20.4 / +5.2 ps after, 8 cells added
     - +20.4 / +5.2 ps after, 8 cells added
   * - slew stage
     - 2 flavour swaps, 2 buffers, 51.40 ps at TT
     - 2 flavour swaps, 2 buffers, 51.40 ps at TT
   * - final, setup at SS / hold at FF
     - +17.1 / +5.1 ps
     - +17.1 / +5.1 ps

The flow took 1 hour 51 minutes, detailed routing 29 minutes of it, and sign-off 56 minutes.

::

    PASS  faults       14 of 14 items passed, 1408 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    make signoff (csu): open (listed in signoff/pending): full_load_power

``--record`` wrote the same 29 figures to ``runs/signoff.csv``, so the file is unchanged. The own checks
gave run 022's results, ``full_load_power`` open at 25.300 mW among them. The one surviving mutant of the
draw is the known one. ``make views input-hold picture NUM_THREADS=8`` in the same clone rebuilt no stage,
every read-back item of the views passed, the inputs' hold requirements were run 022's, and the picture
came out pixel for pixel as ``doc/layout.png``.

``.ci/run`` with an empty HOME passed on a clean clone of 9e49464 in 9 minutes 10 seconds, with nothing
running beside it.

What failed or went unchecked
-----------------------------

- The new phase rests on counts that the ports do not show (weaknesses). That 6 of its 28 held clusters
  reach the record queues and 22 keep their blocks, and the 12 blocks that find neither bank of their
  pair ready, were counted in a copy of the free pool outside the project.
- With its assertions in place, the pool stops the first fault at an assertion before the bench's own
  compares run, so only the second fault shows the catch at the ports.
- ``make final`` and ``make signoff`` were two commands at two commits in one build folder, not one
  ``make signoff`` at one commit.
