Global route of the grant-queue change
======================================

This run takes the RTL with the aged grant-queue flags (commit e5a40a9, built at 66a6bb5, whose flow equals 440eead's) through `make groute BACKEND_THREADS=14` from an empty build folder, to see what the change does to closure before a full build. The run name is groute-66a6bb5. It stopped in the global-route stage on the flow's own overflow check::

    met1            591056        199373           33.73%             2 /  1 / 115
    met2            934850        249853           26.73%             0 /  6 / 240
    met3            609258        124323           20.41%             2 /  1 / 41
    met4            540930         49390            9.13%             0 /  1 / 23
    Total          2676094        622939           23.28%             4 /  9 / 419
    global route overflow: 253 at SRAM edges, 150 cells elsewhere
    [ERROR FLW-0060] global route overflows in 150 cells away from the SRAMs, the first at 1131.6000 420.9000

Of the 344 overflow entries in the congestion report, 216 lie between x = 1,100 and 1,400 um and y = 300 and 500 um, at the read edge of the south row's lane-2 macros. The nets with the most entries are the read data of `u_context.u_ram_lane2_bank0` and `u_ram_lane2_bank1` (`rd_data[16]`, `rd_data[8]`, `rd_data[3]` and others) and one `core_clk` trunk net (`core_clk_trunk_58_clock`). The change adds 211 cells (48,488 against 48,277) in the grant checker, far from that edge, so the cause is a different global placement of the same floorplan and not the grant logic itself. The south row's top edge is at y = 463.1 um (floorplan report), and `u_ram_lane2_bank1` spans x = 1,120 to 1,600 um, so the region takes the channel between the two lane-2 macros, the north part of `u_ram_lane2_bank1` and the pin band above it. The overflow check counts an entry more than one routing cell inside a macro as away from the SRAM edges, which is why these entries stopped the stage. Our reading, not yet checked on the congestion map or against the read capture cells' positions, is that the lane-2 read data runs along the pin band from the output buffers at the `dout1` pins toward capture cells that this placement put further from the row, and spills over the macro, where the routing capacity is 0 (`capacity:0 usage:1` in the report). The placement pictures of both runs show the central cluster in nearly the same place.

.. list-table:: Release build against the grant-queue change, same flow
   :header-rows: 1

   * - Figure
     - final-809199a
     - groute-66a6bb5
   * - Synthesized cells
     - 48,277
     - 48,488
   * - Floorplan check, utilization of the L
     - 45.9%
     - 46.0% (CI flow at 29fd526)
   * - After the tree, setup at ss / hold at ff
     - +0.354 / +0.050 ns
     - +0.072 / +0.049 ns
   * - Global-route overflow
     - 165 (157 at SRAM edges)
     - 419 (253 at SRAM edges, 150 cells elsewhere)
   * - Result
     - routed and signed off
     - stopped at FLW-0060

Not run: the repair after global route, detailed routing and everything after it. The layout of this RTL is open, and its first attempt stopped here.
