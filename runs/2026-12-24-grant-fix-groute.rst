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

Of the 344 overflow entries in the congestion report, 216 lie between x = 1,100 and 1,400 um and y = 300 and 500 um, at the read edge of the south row's lane-2 macros. The nets with the most entries are the read data of `u_context.u_ram_lane2_bank0` and `u_ram_lane2_bank1` (`rd_data[16]`, `rd_data[8]`, `rd_data[3]` and others) and one `core_clk` trunk net (`core_clk_trunk_58_clock`). The change adds 211 cells (48,488 against 48,277) in the grant checker, far from that edge, so the cause is a different global placement of the same floorplan and not the grant logic itself. We have not yet looked at the placement of the lane-2 read capture cells or at the congestion map.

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
