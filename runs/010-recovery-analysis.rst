010 Recovery analysis of run 008
================================

Run 010 is no flow run. It reads run 008's databases, as rebuilt byte for byte in run 009, to find where
the standard-cell power and the hold buffers of release 1.1 go, before the recovery runs of release 1.2.
The scripts are ``scripts/power_breakdown.tcl``, ``scripts/hold_loss.tcl`` with ``scripts/hold_loss.py``,
and a rerun of run 008's clock tree stage that stopped ahead of repair and dumped every SRAM input and
scan hop (placement parasitics, SDC uncertainty only).

Power
-----

``power_breakdown.tcl`` reads the final database, the SS extraction and the SAIF of each window at TT, as
``power_report.sh`` does, and gives every instance its power. The sums equal OpenSTA's groups to 1 uW and
the power report's 25.987 mW. Load window, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power
   * - clock tree buffers
     - 1,802
     - 6.518
   * - clock gates
     - 245
     - 0.189
   * - hold buffers
     - 6,024
     - 0.293
   * - other repair buffers
     - 1,576
     - 0.418
   * - port buffers
     - 396
     - 0.047
   * - logic and registers
     - 96,583
     - 18.523

- The clock network, flop clock pins included, takes 11.40 mW: 3.60 in the tree buffers, 1.15 in clock wire,
  1.83 in clock pins, 0.13 in the gates and 4.69 inside the flops' clock pins.
- The tree is 16 stages deep. 1,157 of its buffers are BUFx16f, which the builder takes for every branch
  above the sink clusters because it is the root buffer. They have 2.4 fF inputs and draw about twice the
  internal energy of a BUFx8.
- The hold buffers toggle 0.061 times a cycle on SRAM inputs (2,317 buffers, 0.167 mW), 0.032 on scan inputs
  (2,635, 0.057 mW) and 0.113 on register inputs (1,066, 0.068 mW). Removing every one of them would save
  0.29 mW, a fifth of the 1.30 mW that the release's target needs.
- By unit, pass 2 takes 7.39 mW, pass 1 3.19, the banks 2.21, ingest 2.04 and the free pool 1.19.

Hold loss from global routes to extraction
-------------------------------------------

``hold_loss.tcl`` times every endpoint on ``5_grt.odb`` with global-route parasitics and on ``5_route.odb``
with its extraction, with the SDC's uncertainty only. Loss is the first slack less the second, at FF:

============  =======  =====  =====  =====  =====  =====
class         count    mean   p95    p99    max    > 5
============  =======  =====  =====  =====  =====  =====
register D    16,109   1.90   7.85   12.03  22.76  2,408
scan SI       16,261   0.78   2.49   5.22   20.41  173
SRAM input    660      6.57   20.19  23.44  32.56  305
gate enable   245      3.81   11.45  19.23  19.88  81
output port   254      6.18   15.95  18.12  27.51  179
============  =======  =====  =====  =====  =====  =====

The clock branch drives the loss more than the wire does. Endpoints under the launch's own leaf net lose
0.97 ps on average (p95 2.7), those of another gate 2.0 (p95 8.2), and those between a gated and an ungated
branch, the SRAM inputs among them, 2.0 (p95 14.9). By routed length the p95 rises only from 6.2 ps
(0 to 5 um) to 10.6 ps (20 to 50 um). The single margin of 15 ps was six times the scan inputs' p95.
The margins of release 1.2 are the ECO's 5 ps target plus each class's p95: 8 ps on scan inputs, 13 ps on
all other endpoints, and 12 ps more on the SRAM inputs by their clock pins (flow/layout.mk).

Scan hops
---------

Before any hold repair, with run 008's tree, the scan inputs had this hold slack by hop kind:

==================================  ======  ===========  ======  ======
hop                                 hops    min (ps)     < 0     < 8
==================================  ======  ===========  ======  ======
same leaf net                       11,173  13.2         0       0
same gate, other leaf               3,756   0.3          0       87
between two gates                   1,252   -36.6        232     580
between gated and ungated branches  72      -49.1        42      53
==================================  ======  ===========  ======  ======

Only hops between branches miss hold, by the branches' skew. On the final database those 1,324 hops carry
1,059 of the 2,774 buffers on scan inputs, and the 14,929 hops within one branch carry 1,709 for
misses that only the 15 ps margin made. We reorder each chain after the tree (flow/cts.tcl): within each
stretch that stays inside a 16 um box, the runs of one gate go in falling order of their clock arrival at
FF. Lengths, ends and parity stay as the scan stage left them. On run 008's tree that took the misses below
0 ps from 276 to 199, and the summed deficit below 8 ps from 6,372 to 4,885 ps, for 5.7% more chain wire
(52.6 against 49.7 mm).

SRAM clock arrival
------------------

Before repair, with run 008's tree, the SRAM clock pins arrived 3 to 48 ps after the registers' mean
(388 ps at SS), because the chains' stages are coarse:

========  ==========  =================  ==================  =================
macro     clock (SS)  inputs, setup min  inputs below 5 ps   outputs, setup
                                         hold (deficit)      min
========  ==========  =================  ==================  =================
hist      391 ps      138 ps             189 (1,384 ps)      630 ps
bank 0    398 ps      -42 ps             42 (436 ps)         394 ps
bank 1    412 ps      -29 ps             97 (2,741 ps)       370 ps
bank 2    398 ps      -22 ps             65 (485 ps)         401 ps
bank 3    436 ps      19 ps              90 (1,297 ps)       340 ps
========  ==========  =================  ==================  =================

- The setup-critical inputs are the eight ``addr_in`` pins of each bank, fed from the walkers' credit logic
  in 19 levels. Their hold is 4 to 35 ps. The write data pins miss hold and have 250 ps or more of setup.
- No path runs from one SRAM to another in a cycle. The list walk reads a bank into a walker's pointer
  register (setup 340 ps or more) and then addresses the bank from it. Moving a bank's clock earlier by X
  moves X of slack from the address path, which is short of it, to the read path, which has plenty, and
  gives the data pins X less hold to find.
- The banks therefore stay at the mean, and their chains are now corrected until they land there. The
  histogram buffer has 138 ps of input setup and no address loop, so it asks for 60 ps earlier.
- On the final database of run 008, bank 1's worst setup path (+15.8 ps, ``head[0]`` to ``wd_in[57]``)
  carried three HB4 hold buffers worth 403 ps at SS.

Not checked
-----------

The per-unit split of unnamed logic follows each cell to the nearest register it feeds and is a heuristic.
OpenSTA does not report the flops' clock-pin power apart, so it was taken as the rise in sequential power
when the clock activity is doubled.
