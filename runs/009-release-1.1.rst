009 Release 1.1
===============

Release 1.1 changes no RTL, no functional SDC and no input of a layout stage, so the final database is
still that of run 008. It adds three things:

- the exact ``cell_ready`` rule in blocks, in the interface specification (Cell stream, Buffer and
  ``cell_ready``);
- a twelfth testbench run, ``full_buffer``, that drives the buffer to that limit;
- a delivered shift SDC with which OpenSTA alone times every scan input, and a read-back that counts them.

The release commit is 14ddba2. Its one change to the flow is that the synthesis stamp hashes only the keys
of ``design.json`` that synthesis reads, because the new run's plusarg in that file had made the stamp
move. The stamp's value moved once with that commit, and its netlist did not.

Rebuild from a clean clone
--------------------------

A clone of 3adfc5b (release 1.0) built every stage from an empty build folder with ``make final`` at four
threads, in 1 h 35 min. All 47 stage reports that both builds write were byte-identical with run 008's, and
so were ``final.v`` and ``final.def``. The ECO printed the same lines as in run 008 (3 threshold swaps and 1
buffer for hold). The clone was then fast-forwarded to 14ddba2, leaving a clean tree, and ``make signoff``
ran there. Synthesis reran once, because its stamp's value had moved, and wrote a netlist identical to run
008's (MD5 2b6506a5). No later stage reran.

Sign-off
--------

``make signoff`` in the clone at 14ddba2 ran sign-off and every project check on that database::

    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  rtl          7 of 7 items passed, 1754 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS csu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    scan_shift 0 0 PASS
    idle_power_ratio 11.5% <=15% PASS
    partial_power_ratio 36.4% <=45% PASS
    operand_isolation 0 0 PASS
    gating_share 98.8% >=90% PASS
    slvt_share 16.6% <=32% PASS
    utilization 53.0% 53+/-1% PASS

The lock is not applicable in the clone, because no locked copy of the limits lies beside it. The
release run below ran with one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 008)
     - Release 1.1 (this run)
   * - setup, SS
     - +15.8 ps
     - +15.8 ps
   * - hold, FF
     - +3.4 ps
     - +3.4 ps
   * - synthesized cells
     - 96,663
     - 96,663
   * - die area
     - 44,789.8 um²
     - 44,789.8 um²
   * - workload power
     - 49.41 mW
     - 49.41 mW
   * - idle and partial power
     - 11.5% and 36.4%
     - 11.5% and 36.4%
   * - clock gating, SLVT, utilization
     - 98.8%, 16.6%, 53.0%
     - 98.8%, 16.6%, 53.0%
   * - coverage, lines and branches
     - 100%, 99.5%
     - 100%, 99.5%
   * - mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - bench runs
     - 11
     - 12
   * - scan inputs timed by OpenSTA with the delivered shift SDC
     - 160 of 16,262
     - 16,262 of 16,262

Release
-------

``signoff run signoff/csu.toml --release`` ran in the clone on the same database after ``make views``, with
the locked limits beside it::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS csu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

This is release 1.1 of the block, commit 14ddba2. The commit that records this run adds the figures and
documents.

Hand-off views
--------------

``make views`` in the clone rewrote every view from the same database and read each back: 38 read-back
lines, 26 checks passed, 12 informational, none failed. The shift lines are those above, and the Liberty
lines match run 008's (AHB inputs: hold 20.8 ps at FF in the model, 3.9 ps flat).

Full-buffer run
---------------

``+test=full_buffer`` writes ``IDLE_LIMIT`` 0 and runs in three phases, about 9,000 cycles in all:

- With the sorter ready, eight clusters are filled two cells of one cluster a transfer, in turn, to 254
  cells each. That holds 1,016 blocks at once, so every block is used, since free blocks are taken lowest
  address first. ``STATUS`` must show 8 free blocks and 8 open clusters. The clusters then close, and every
  record and counter is checked.
- With the sorter stalled, 28 one-cell clusters close 16 cycles apart and the run waits out the quiet bound.
  ``STATUS`` then reads F(t0), and eight new clusters are filled two cells a transfer until ``cell_ready``
  falls. From t0 on, ``cell_ready`` must be high at every edge exactly while the buffer term holds, and it
  must stay low while the sorter stays stalled.
- The sorter is released, the clusters close, and every record and counter is checked.

In the unchanged design, F(t0) was 1,004, since 8 of the 28 one-cell clusters had already returned their
blocks. ``cell_ready`` fell at edge 6,339, the edge that the buffer term predicts, with 999 blocks stored
since t0 and 2 cells in the transfer at t-2. The edge was the same for 24 seeds of the cell data. Copies of
the RTL with one bank-2 row, or any one of the 1,024 rows, never returned to the bitmap fell one edge early
(6,338) and failed the run. A copy that lost every bank-2 return fell at 6,083 and hung after the release.

Mutants of the sign-off draw (``mutants/mutants.csv``)::

    12,all,survived,,rtl/csu_clock_gate.sv:9: u_proc.u_pass2.g_lane[0].u_lane.u_gate_s1.clk inverted at pin CLK of u_proc.u_split.g_queue[0].u_gate.u_icg
    25,all,caught,test=full_buffer,"rtl/csu_free_pool.sv:186: u_store.u_pool.g_bank[2].returned stuck at 0 in ..."

Mutant 25 survived in release 1.0. Mutant 12 clocks a split decision-queue entry on the falling edge and
still survives, as the README says.

Shift SDC
---------

The kit's clock gate has two conditional ``combinational_fall`` arcs from CLK to GCLK and one unconditional
arc. With SE held at 1 the first condition is constant true, and OpenSTA then times through that arc
alone, which passes falling edges only, so no rising edge reaches the registers behind the gate. The
counts below show the effect. ``flow/views.tcl`` now writes the delivered shift SDC
with the case on the scan flops' SE pins instead of the ``scan_en`` port, and ``scripts/check_views.tcl``
requires no unconstrained endpoint and a setup and hold check at every scan input. With release 1.0's SDC
the read-back fails::

    VIEW unconstrained            FAIL  27460 endpoints
    VIEW scan inputs timed        FAIL  160 SI pins with a setup check and 160 with a hold check, of 16262 scan flops

With release 1.1's it passes, on the same netlist and SPEF::

    VIEW unconstrained            PASS  0 endpoints
    VIEW scan inputs timed        PASS  16262 SI pins with a setup check and 16262 with a hold check, of 16262 scan flops
    VIEW scan inputs slack        INFO  worst setup 5007.0 ps, worst hold 9.8 ps

The same case form was tried in the block's own shift SDC, which sign-off reads. Sign-off's timing checks
passed with it, but its ``electrical`` check failed (``port_buffers: 1 ports meet logic with no buffer or
pad between: scan_en``), because ``scan_en`` is then a live input and it enters the block through several
buffers. The block's own SDC therefore keeps the case on the port.

Hold at the inputs
------------------

OpenSTA on the delivered netlist, SPEF and functional SDC, with the input delays set to 0 at the clock
pin, gives each interface's hold requirement as a time after the clock edge at the pin (the integration
notes, Ports and budgets). At FF the AHB inputs must hold 83.9 ps (``haddr[10]``), and 84.4 ps after
sign-off's extraction, which reads that path 0.5 ps worse. At SS the figure is 134.5 ps (``hwdata[1]``).

CI
--

``.ci/run`` on a clean clone of 14ddba2 with an empty HOME took 7 min 46 s, the sign-off checks of the RTL
and bench and the trial layout side by side. All of its parts passed.

Not checked
-----------

The exact fall of ``cell_ready`` rests on the specification's statement that the banks stay balanced when
the buffer is filled as the run fills it, and was tried in that setting only. The SRAMs' timing and power
rest on their typical-only views, as in run 008.
