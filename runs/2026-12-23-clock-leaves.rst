Clock leaves by load, and the misses of the first whole run
===========================================================

The first whole sign-off run (whole-c034ab2) left eight groups open: routing, antenna, DRC, slack, clocks, electrical, sdc and constrained. For six of them the cause could be read from the reports, and commit 064f207 changes the flow for each. The layout was then built again from the floorplan (runs place-064f207 to final-064f207, 14 threads for the detailed route with `ROUTE_END_ITER=30`, 6 for the other back-end stages).

Clock-pin slew
--------------

The clocks check limits the slew at every register clock pin to 150 ps at the typical corner. Run final-2e50775 had 467 ps at worst, with 7,606 of 12,004 pins over:

::

    slew/func/tt_025C_1v80  fail  467.46 ps (at most 150), u_grant.g0_start[25]$_DFF_P_/CLK; 7606 of 12004 pins over

Each leaf cell drove up to 14 flops, with no flop more than 150 um from the first of its group. An `sdlclkp_4`, the strongest clock gate of the kit, reaches 150 ps at about 48 fF, and those groups carried up to 150 fF of pins and wire. The worst pins hung on the port-register delay buffers, which were `clkbuf_1` cells.

A leaf net now takes at most 16 pins and 40 fF of pin and wire capacitance, with the wire counted along the pins in placement order at 0.18 fF/um. The delay buffers are `clkbuf_4` cells, and each SRAM clock pin gets a `clkbuf_16` of its own, since the channels beside a macro have no rows and its buffer stands beyond the halo. The tap buffers keep to 150 fF as well. We estimated the typical-corner slew after the tree with placement parasitics, in a short OpenSTA session outside the flow that loads the typical Liberty:

.. list-table::
   :header-rows: 1

   * - Tree
     - Leaf cells
     - Worst clock-pin slew (tt, estimate)
     - Pins over 150 ps
   * - tree of commit 2df4138, routed in route-2df4138 (14 flops within 150 um)
     - 1,371
     - 583 ps
     - 8,026 of 12,024
   * - cts-064f207 (16 pins within 40 fF)
     - 2,252
     - 143 ps
     - 0 of 12,024

The tree now has 1,908 gate clones (1,098 before), 8 H-tree levels on core_clk (7 before) and a mean register arrival of 5.81 ns at ss (5.68 ns before). The sign-off figure on the extracted database is in the table at the end.

Scan enable
-----------

The electrical check found 1,232 pins over the 1 ns slew limit at ss, nearly all of them clock-gate SCE pins at 6.16 ns. The tree stage makes the gate clones after the scan stage has buffered `scan_en`, and the repair that follows leaves nets under case analysis alone. The tree, global-route and ECO stages now free `scan_en` and `test_mode` for `repair_design`, as placement and scan stitching already did. On the globally routed database the worst SCE slew is 0.85 ns at ss (placement parasitics).

Scan ports in functional mode
-----------------------------

The constrained and sdc checks found the stitched `scan_in` and `scan_out` ports without a delay, driver or load in func. The flow's own `constrain_scan_outputs` had budgeted `scan_out` inside the stages, which sign-off does not see. The functional SDC now gives every scan port a quarter of its chain's clock period (3.2 ns on core_clk, 5.0 ns for chain 7 on fabric_clk), and the sign-off configuration has matching func port entries. The early run on the new placement passes these checks with the chains still unstitched.

Notch edge
----------

The detailed route of run route-2df4138 ended with 18 met1 spacing markers, every one 0.085 um wide against the notch obstruction at x = 1,489.94 um:

::

    violation type: Metal Spacing
        srcs: obstruction: ... net:u_grant.entry\[667\]
        bbox = (1489.8550, 1434.1750) - (1489.9400, 1434.4050) on Layer met1

The rows ran up to the notch edge, which lies off the met1 track grid. A via on the last track (x = 1,489.71 um) has met1 out to 1,489.855 um, closer than the 0.14 um spacing, and the router had no other access to the pins of cells against the edge. The rows beside the notch now end three sites (1.38 um) short of it.

npc.2
-----

The DRC deck of whole-c034ab2 found one npc.2 marker at (1,043.36, 1,285.46) um, where an `o21ai_0` abuts an `and2_0`. The NPC shapes of some kit cells reach the cell edge over only part of its height, so some abutting pairs leave a notch narrower than 0.27 um. `scripts/npc_pairs.py` finds every such pair in the kit's layouts (170 ordered pairs, with and without mirroring), and the tree, global-route and ECO stages move one cell of each such pair a site aside. On the old tree database it found that one pair and moved it; the new tree and global-route databases had none.

Antennas
--------

The route stage ran the antenna repair once after the route, and 18 nets were still over the ratio, 28 after the ECO. The repair now runs in up to three rounds after the route and two after the ECO route, each with a new route of what it changed.

Global route
------------

The global route (run groute-064f207) had 84 overflowing cells, all in cells holding a strip of a macro, against 57 in groute-2df4138. Before its repair the setup slack was -0.145 ns at ss and hold -0.034 ns at ff. After it: setup +0.018 ns, hold +0.048 ns. The antenna repair inserted 4,721 diodes and 808 jumpers.

Detailed route
--------------

The detailed route (run route-064f207, 14 threads, 2 h 43 min) went from 51,602 markers after the first pass to 217 at iteration 10 and to none at iteration 17, with no marker at the notch edge. The antenna rounds found 110, 28 and 12 nets over the ratio and added 645, 217 and 154 diodes, each round followed by a route that again ended with no marker. Nine nets were still over the ratio at the end of the stage.

::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 9 net violations.
    6_route: 0 router violations

ECO and final database
----------------------

On the extracted routed database (before the ECO) setup was -0.037 ns at ss on one endpoint and hold +0.001 ns at ff, against -0.929 ns and -0.024 ns in run final-2e50775. The ECO (run final-064f207) resized 48 cells, added 28 buffers and 14 hold buffers, and routed 332 nets again. Its route ended with no marker, and its two antenna rounds found 20 and 11 nets and added 233 and 150 diodes. Nine nets were over the ratio at the end. The flow's view of the final database, extracted with the kit's RC rules:

::

    6_final: slow setup wns 0.171 tns 0.000, slow hold wns 0.193 tns 0.000, fast setup wns 3.501 tns 0.000, fast hold wns 0.020 tns 0.000

Standard-cell area grew from 7.28e5 um2 (final-2e50775) to 8.06e5 um2. The growth was not broken down by cell kind. The changes that add cells are the 810 further gate clones, the larger tree and the diodes of the antenna rounds.

Sign-off
--------

The whole run on the final database (whole-c3199f9, `signoff run signoff/uta.toml --record -j 14`, 54 min) ended SIGNOFF FAIL. Routing, DRC, slack, sdc and constrained failed only because their pending rows of the first whole run were still listed and nothing under them failed any more; those rows are removed. Three groups are open:

::

    OPEN  antenna      0 of 1 items passed
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/ss_100C_1v60/core_clk: 0.74184 ns (at most 0.5), u_core_reset.stage2$_DFF_PN0_/CLK at 4.714, mean 5.456; 1 of 474 port registers over
    OPEN  electrical   7 of 19 items passed
    SIGNOFF FAIL uta (not signed off): 21 passed; failed: routing, drc, slack, sdc, constrained; open: antenna, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - whole-c034ab2 (final-2e50775)
     - whole-c3199f9 (final-064f207)
   * - Setup, func, ss
     - -0.114 ns
     - +0.166 ns
   * - Hold, ff
     - +0.021 ns
     - +0.019 ns
   * - Clock-pin slew, tt
     - 467 ps, 7,606 pins over 150 ps
     - 145.2 ps, none over
   * - Port registers from the mean, ss
     - 0.616 ns, 15 over 0.5 ns
     - 0.742 ns, 1 over (the end of scan chain 6)
   * - Slew over the limit, ss
     - 1,232 pins (scan_en, 6.16 ns)
     - 180 pins (5.27 ns on a net with diodes)
   * - Capacitance over the limit, ss
     - 28 pins
     - 31 pins (wire24144/X, 283.6 fF)
   * - Router markers
     - 9 (notch edge)
     - 0
   * - Antenna nets
     - 28
     - 9
   * - DRC markers
     - 1 (npc.2)
     - 0
   * - Power, IR
     - 124.19 mW, 0.36%
     - 132.5 mW, 0.36%

What is left, and what we think causes it:

- The one port register over the window is `u_core_reset.stage2`, the last flop of scan chain 6. It counts as a port register since `scan_out` has a func budget, and the tree's port balancing (`clock_port_groups`) does not list the scan ports. Adding them is the next change to the clock settings.
- The worst slew and capacitance pins sit on nets with antenna diodes and on repair buffers (`wire24144`, `wire24159`) with long loads. The ECO's antenna rounds add diodes after its last `repair_design`, so a repair after those rounds is the next change to the ECO. This was read from the pin names and the ECO's order of steps; the nets were not traced one by one.
- The nine antenna nets include SRAM `din0` pins on met4 (net23085, ratio 19,070 against 13,589 with a diode) and a front-end flop on met3. The repair reports that it cannot add to a net that has diodes already (GRT-0243).
- 24 of the 31 capacitance pins are SRAM read outputs (`dout1`, at most 27.6 fF), up to 111.6 fF. A routed read net of run final-2e50775 ran about 430 um for a buffer 83 um away, detouring along the congested strip above the macro row, where the global route counts its 84 overflows. The repairs judge these nets on estimates that stay under the limit. A buffer at each read pin, placed with the macros, is the likely fix; it was not tried.
