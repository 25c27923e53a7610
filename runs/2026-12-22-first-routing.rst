First clock trees and detailed routing
======================================

We took the placed and stitched design through clock trees and global routing twice, and started detailed routing on both. Neither detailed route converged, so there is no routed database, GDS or whole sign-off run yet.

Clock tree
----------

The own tree puts one clock gate clone or leaf buffer ahead of every group of up to 14 flops and an H-tree of ``clkbuf_16`` above them. In run cts-f8b29d6 the gate clones were cut from runs along a Hilbert curve with no bound on their spread, so the last clone of each gate collected the stragglers of its unit::

    14    0.37    1.65    1.45   18.70 ^ u_frontend1.u_gate_f0.u_cell_9/GCLK (sky130_fd_sc_hd__sdlclkp_4)

That leaf net spanned 1.9 mm. We now end a group where its next flop lies more than 150 um (x plus y) from its first one, and a tap group at 400 um. Figures at the tree stage, ss, placement estimates:

.. list-table::
   :header-rows: 1

   * - Run
     - Leaf cells
     - core_clk latency (ns)
     - Skew (ns)
     - Hold buffers
     - Port registers, core_clk (ns)
   * - cts-f8b29d6
     - 914
     - 4.41 to 6.58
     - 2.18
     - 770
     - 4.61 to 6.58
   * - cts-1342c5d
     - 1,271
     - 4.31 to 6.06
     - 1.74
     - 337
     - 4.86 to 5.96

The registers on the channel, GATE and record ports still spread over 1.1 ns, and the sign-off clocks check allows 500 ps about their mean. The tree builder of OpenROAD over the same leaf cells gave 6.82 to 9.33 ns (2.51 ns of skew), so it was not used.

Global route
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Setup, ss (ns)
     - Hold, ff (ns)
     - Diodes
   * - groute-f8b29d6
     - 63, 50 of them at SRAM edges
     - -0.042 (TNS -0.076)
     - +0.023
     - 5,677
   * - groute-1342c5d
     - 69, 51 of them at SRAM edges
     - +0.108
     - +0.038
     - 5,572

The overflow sits in the row of global-routing cells that holds the top 0.8 um of a macro (lane 1 bank 0, the record macros), where the macro's obstruction takes every vertical track::

    comment: capacity:0 usage:1 overflow:1
    bbox = (2001.0000, 1069.5000) - (2007.9000, 1076.4000)

Detailed route
--------------

Both routes fell from about 52,000 violations after the first pass to a few hundred, and then stalled, with each iteration taking 10 to 35 minutes::

    Completing 100% with 253 violations.
    elapsed time = 00:34:40

.. list-table::
   :header-rows: 1

   * - Run
     - Iterations
     - Violations left
   * - route-f8b29d6
     - 18
     - 253
   * - route-1342c5d
     - 16
     - 290

We stopped both. The violations are not at the SRAM edges. At iteration 15 of route-f8b29d6, 252 of 284 markers are met1 spacing and 29 are shorts, and nearly all lie between x = 600 and 900 um and y = 700 and 1,700 um, just east of the context column, where the merge and the FCS engine place the 256-bit XOR trees. Cell density there is too high for met1 pin access. The next pass lowers the local density there (padding or a density cap on the FCS cells) and is judged at global route by the congestion map before it is routed again.

A third route of the second database, stopped after three iterations to time a dirty layout, was still in its third iteration after nearly three hours and was stopped too.

Not run
-------

Fill, GDS, hand-off views, the ECO stage, the whole sign-off run and the scan shift simulation on a final netlist. The scan shift simulation passed on a netlist written from groute-1342c5d (eight chains of 1,705, 1,704 and 71 flops, each measured).
