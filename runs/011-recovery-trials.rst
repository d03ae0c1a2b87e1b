011 Recovery trials at global route
===================================

Run 011 tried the fixes of runs/010 from run 008's stitched placement (``3_scan.odb``, MD5 dab2e949) to
global route, at four threads, one trial to a build folder, and the power recovery on run 008's final
database. Clock power below is OpenSTA's at TT on the tree database with placement parasitics and every
clock net switching at the clock's rate, so it compares trees and is not the workload figure.

Tree, margins and scan order
----------------------------

Every trial has the per-class hold margins (8 ps on scan inputs, 13 ps elsewhere, 12 ps more on SRAM
inputs), the scan reorder after the tree, the single ``scan_en`` port buffer, and an advance of 60 ps for
the histogram buffer.

Hold buffers are counted as instances named ``hold<N>`` in the database after each stage, placement's 344
included. The resizer's own ``Inserted N hold buffers`` lines count fewer than it places (674 against
2,677 in run 012's tree stage), so they are not used.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Hold buffers after the tree
     - Hold buffers after global route
     - Setup / hold, global route
     - Utilization
     - Clock power
   * - run 008
     - LVT, root BUFx16f
     - 3,559
     - 6,023
     - +19.5 / +14.6 ps
     - 53.0%
     - 9.60 mW
   * - B2
     - as run 008
     - 3,153
     - 3,662
     - +19.9 / +7.9 ps
     - 52.2%
     - 9.29 mW
   * - C2
     - tree buffer BUFx8
     - 2,275
     - 2,583
     - +0.7 / +8.0 ps
     - 51.9%
     - 9.11 mW
   * - E
     - root buffer BUFx8
     - 2,594
     - 2,970
     - +11.0 / +8.0 ps
     - 51.7%
     - 7.21 mW
   * - G
     - RVT buffers, LVT SRAM chains
     - 3,707
     - not run
     -
     - 52.3% (tree stage)
     - 8.77 mW
   * - G2
     - RVT buffers and SRAM chains
     - stopped in the tree stage's repair
     - not run
     -
     -
     -

- B2 cut the hold buffers after global route from 6,023 to 3,662, with setup as in run 008. Global
  route added 509 against 2,464 and took 491 s against 1,565 s. The tree stage still places most of them.
- The builder takes the root buffer for every branch above the sink clusters. ``-tree_buf BUFx8`` (C2)
  left those BUFx16f in place but changed the levels above them. It saved 1,079 hold buffers and cost
  19 ps of setup, and the utilization fell to 51.9%.
- A BUFx8 root buffer (E) saved a quarter of the clock power and 692 hold buffers. It took 215 um² of
  BUFx16f out and left the utilization at 51.7%, below the 52% that the target allows, so the tree keeps
  its BUFx16f.
- An RVT tree draws 6% less (G), but it took more hold buffers than any other tree. With RVT SRAM chains
  as well (G2), the first of the tree stage's two hold passes had 2,473 endpoints to repair, against 88 in
  B2.

SRAM chains
-----------

B2's single correction of the chain lengths left the banks 12 to 47 ps late. The chains are now corrected
up to three times against the registers' mean as it stands after each change, since the chains load the
tree. A trial that also moved a chain to a new tap when one stage was too many took the histogram
buffer's chain to the ``clk`` port net, 259 um away, and made every register later. Taps are now kept
within 80 um. With the final code the SRAMs land at +37.8 (histogram buffer, against its advance of
60 ps), +11.6, -1.6, +11.1 and +22.2 ps from their targets.

Power recovery
--------------

The ECO's threshold swaps for power were tried on run 008's final database with its extraction and the
load window's activity at TT. Standard-cell power was 25.987 mW before:

.. list-table::
   :header-rows: 1

   * - Trial
     - Swaps kept
     - Setup after
     - Standard cells
   * - every cell with 60 ps of setup, flops included
     - 39,261
     - +10.5 ps (run 008: +15.8)
     - 25.129 mW
   * - flops included, cells and the flops on their clock leaf reverted
     - LVT to RVT undone
     - +15.8 ps
     - not measured
   * - combinational cells only
     - 25,436
     - +16.5 ps
     - 25.422 mW

Flops changed the clock of their neighbours and more, so a path without any swapped cell on it ended at
10.5 ps, and no revert brought it back. The ECO swaps combinational cells only. A first version that
checked each swap on its own took over 30 minutes and was stopped.
