Back-end trial: scan stitching and clock trees
==============================================

A first pass of the stages after placement, on the RTL of commit 96da1b2 with flow scripts that were then committed, with changes, in 64bf53b. It ran in the shared build folder while the scripts were still being written, so its figures are a guide, not a result of a committed run.

Scan stitching
--------------

The scan stage stitched eight chains by placement, nearest neighbour first within each chain.

.. code-block:: text

   chain clock      flops  wire_um
   0     core_clk   1688   31028
   1     core_clk   1689   24498
   2     core_clk   1688   25026
   3     core_clk   1689   26683
   4     core_clk   1688   27220
   5     core_clk   1689   29694
   6     core_clk   1688   24631   ends on u_core_reset.stage2
   7     fabric_clk   71    5103   ends on u_fabric_reset.stage2

No chain crosses domains, and the chains that end on a synchronizer end on its second stage. After stitching, with ideal clocks, setup slack was +0.72 ns at ss and +3.94 ns at ff, and hold slack +0.39 ns at ss and +0.09 ns at ff.

Clock trees
-----------

The first tree from the stock builder reached setup +0.04 ns at ss and hold +0.05 ns at ff after repair, but its skew report showed core_clk source latencies of 18 ns against targets of 10 ns between the clock-gate and flop branches, and the SRAM clock pins far from the flops' arrival. The stock builder balances gated and free branches coarsely, so the clock script was rewritten as an H-tree over leaf cells (every flop behind one clock gate or leaf buffer of at most 14 flops). That version had not finished a run when this record was written.

Not done
--------

Global and detailed routing, fill, GDS, the hand-off views and the scan shift simulation have not run to completion. No extracted timing exists.
