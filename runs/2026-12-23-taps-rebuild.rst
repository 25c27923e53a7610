Rebuild with taps in the pin bands, and the time of detailed routing
===================================================================

The layout was built again from the floorplan with the flow of 513781d, which puts a tap in every short row piece of the pin bands (runs place-513781d to route-513781d). The synthesized netlist is the one of the frozen RTL. Back-end stages ran at 14 threads, the placement stages at 8.

The last layout of the earlier flow
-----------------------------------

Detailed routing of groute-8204f99 ended after the last session's note was written. The router converged, and two antenna rounds cleared what it left:

::

    [INFO DRT-0267] cpu time = 14:13:17, elapsed time = 02:26:45   (main route, 14 threads)
    [INFO ANT-0002] Found 113 net violations.                      (after the main route)
    [INFO ANT-0002] Found 26 net violations.                       (after the first round, 23:50)
    [INFO ANT-0002] Found 0 net violations.                        (after the second round, 11:19)
    6_route: 0 router violations

So the pin bands and the pin buffers leave no antenna net at the routed level, against 9 nets of whole-c3199f9 after its ECO. That database predates the tap fix, and it was not taken further.

Placement, clock tree and global route
--------------------------------------

The floorplan check passes on the new placed database (45.9% of the L, 2,962 taps in the short row pieces). The clock tree has seven levels and 488 trunk and tap buffers, and all 475 port registers of `core_clk` lie within 5.465 to 6.054 ns, against a mean of 5.660 ns over all registers:

::

    core_clk: 475 port registers at 5.465 to 6.054 ns, mean of all registers 5.660 ns, 0 leaf nets early
    fabric_clk: 62 port registers at 1.949 to 2.089 ns, mean of all registers 2.032 ns, 0 leaf nets early
    5_cts: slow setup wns 0.354 tns 0.000, slow hold wns 0.256 tns 0.000, fast setup wns 3.628 tns 0.000, fast hold wns 0.050 tns 0.000

Global route overflows by 165, of which 157 lie within one routing cell of a macro edge, and by none elsewhere. Setup at ss is +0.174 ns before repair and +0.166 ns after it, and hold at ff is +0.010 ns after repair, from -0.092 ns before it. The antenna repair found 834 nets at its first iteration and 21 after its fifth.

Routing time
------------

Detailed routing is the longest stage of `make signoff` (about 3 h 20 min with its antenna rounds, of about 7 h from a clean checkout), so it decides whether one such run fits a working day. In route-8204f99 iteration 0 left 50,219 markers, two thirds of them met1 shorts, while the global router had used only 9% of met4:

::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Metal Spacing        0      0  12946      0   1308      0    453      0     13
    Short                0     13  21757     23   6147      1    802      2    291

    met1            591031        198006           33.50%
    met2            934850        244459           26.15%
    met3            609258        127265           20.89%
    met4            540930         49889            9.22%

The stage keeps back 0.45 of met1, 0.10 of met2, 0.15 of met3 and none of met4, so the global router packs the lower layers, where pin access is. Two settings were tried on the global-route database of 8204f99, each up to the end of the router's iteration 0:

.. list-table::
   :header-rows: 1

   * - Adjustment met1, met2, met3, met4
     - Overflow, at SRAM edges, elsewhere
     - Markers after iteration 0
     - met1 shorts
     - met4 wire
   * - 0.45, 0.10, 0.15, 0.0 (the flow)
     - 172, 151, none
     - 50,219
     - 21,757
     - 330 mm
   * - 0.6, 0.45, 0.2, 0.15
     - 354, 230, 77 cells
     - 35,204
     - 10,681
     - 616 mm
   * - 0.6, 0.25, 0.2, 0.0
     - 220, 200, none
     - 37,878
     - 12,153
     - 501 mm

The second setting takes met4 capacity over the macros as well, so nets cross the macros on met3 where there is none, and the stage would stop on the 77 cells away from the SRAM edges. The third keeps met4 whole and passes the stage's overflow rule with a quarter fewer markers. A full detailed route with it (trial-b-8204f99) ran at 7 threads beside the tail of route-513781d:

.. list-table::
   :header-rows: 1

   * - Run
     - Database, adjustment
     - Threads
     - Main route, CPU and elapsed
     - Markers after iterations 0, 3, 6, 9
     - Antenna nets after the main route
   * - route-8204f99
     - groute-8204f99, the flow's
     - 14
     - 14:13 h, 2:27 h
     - 50,219, 8,411, 1,060, 358
     - 113
   * - trial-b-8204f99
     - groute-8204f99, 0.6, 0.25, 0.2, 0.0
     - 7, beside another route
     - 9:29 h, 2:09 h
     - 37,878, 5,642, 787, 343
     - 611
   * - route-513781d
     - groute-513781d, the flow's
     - 14
     - 10:45 h, 1:51 h
     - 50,462, 8,982, 1,179, 403
     - 109

The third setting takes a third less CPU time on the same database, but leaves 611 antenna nets after the main route against 113. Its diodes were placed for the global routes of the old setting, since the trial routed globally again without the stage's antenna repair, so that figure is not a fair comparison, and the trial was stopped there. The setting is not taken into the flow until a global-route stage with it, including its own antenna repair, shows what detailed routing then leaves.

The tail of every detailed route is one place. In route-513781d, iterations 10 to 14 took about an hour for 218 to about 100 markers, almost all met1 spacing and shorts between x 600 and 900 um and y 1,400 and 1,650 um, east of the top of the context column. The same window held the last markers of route-8204f99. Cell area there is only 37% of the floor, but the window holds the densest group of `a222oi_1` cells of the design (118 of 2,244 in one 100 um square, next to 86 and 83 in its neighbours), whose seven pins each are the hardest for met1 access. Padding those cells by one site on each side with `set_placement_padding` before global placement was tried on the placed database (trial-pad-513781d) and changed nothing: the count in that square went from 118 to 119 and the placer's figures were the same, so this global placer does not read the padding. Spreading that group needs another means, and the tail stays as it is.

Detailed route and ECO
----------------------

Detailed routing of groute-513781d took 2 h 41 min at 14 threads, against 3 h 23 min for route-8204f99: the main route 1 h 51 min, then three antenna rounds. `check_antennas` found 109 nets over the ratio after the main route, then 9, 1 and none, and the router left no marker:

::

    [INFO DRT-0267] cpu time = 10:45:12, elapsed time = 01:51:29   (main route)
    [INFO ANT-0002] Found 109 net violations.
    [INFO ANT-0002] Found 0 net violations.                        (after the third round)
    6_route: 0 router violations

On its extracted parasitics, setup at ss is +0.207 ns and hold at ff -0.000 ns, with 132 slew and load misses, which the ECO stage repairs.

The ECO's first route stopped at once on a flop whose pin had lost its access point:

::

    [ERROR DRT-1231] Pin u_fcs.u_flags.g_group\[7\].restart_state\[25\]$_DFF_PN0_/RESET_B does not have access point
    Error: final.tcl, 6 DRT-1231

The ECO's legalization moved any cell, so unchanged cells could shift under their wires. Now the cells that a round leaves alone are locked while the new and resized ones are legalized, and on DRT-1231 the wires of every net on that pin's cell are removed and the route runs again (up to four times). With both, 208 nets instead of 249 were routed again, and the second attempt passed the pin access. The route then stopped improving at 390 markers (349 shorts and 41 spacing, 85 of them in the 40 um strip west of the context column, the rest spread over the die) and kept them through all 64 iterations, and the antenna round after it ended the same way. These markers were not in the routed database, so the ECO's rerouted nets make them. The pairs with the most markers join nets that feed the SRAM pin buffers of the context column, and one net of each pair is driven by a repeater that the ECO's slew repair added (`wire21534`, a `buf_16`, next to the net of `place15783`; `wire21533` next to that of `place15784`). The markers of such a pair are via-sized overlaps on met2 in the 40 um strip west of the column. A likely cause, not yet shown, is that the incremental global route gives these new nets guides in that strip with no free track, and the detailed router does not leave its guides. Their cause has not been found yet, and final-8c31fc4 is not a clean layout. The stage went on to fill, the final database, GDS and the hand-off views, and every view read back without a warning. On the final extracted parasitics setup at ss is +0.025 ns and hold at ff +0.025 ns:

::

    6_final: slow setup wns 0.025 tns 0.000, slow hold wns 0.206 tns 0.000, fast setup wns 3.795 tns 0.000, fast hold wns 0.025 tns 0.000

The ECO's repairs took setup from +0.207 to +0.025 ns. Which of them did so was not read. No whole sign-off run was made on final-8c31fc4, since the router's markers fail its routing and DRC checks in any case. Two partial runs (part-8c31fc4, `--only antenna,clocks,electrical,slack` and `--only clocks`) judged the classes that were open:

::

    FAIL  antenna      1 of 2 items passed
            fail pending/*: nothing fails under the pending row uta:antenna: remove the row
    OPEN  electrical   7 of 19 items passed
            fail slew/func/ss_100C_1v60: 17 pins over; worst ANTENNA_6474/DIODE 5.014 ns (at most 1)
            fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire21708/X 268.4 fF (at most 81.49)
    PASS  slack        45 of 45 items passed
    OPEN  clocks       14 of 16 items passed
            fail slew/func/tt_025C_1v80: 160.6 ps (at most 150), u_regs.u_ahb.request_data[11]$_DFF_P_/CLK; 12 of 12004 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - whole-c3199f9 (final-064f207)
     - part-8c31fc4 (final-8c31fc4)
   * - nets over the antenna ratio
     - 9
     - none
   * - slew and capacitance misses at ss
     - 180 and 31
     - 17 and 1
   * - largest port register offset from the mean
     - 0.742 ns
     - 0.416 ns
   * - clock-pin slew at tt
     - 145.2 ps
     - 160.6 ps (12 fabric_clk pins)
   * - setup at ss, hold at ff
     - +0.166, +0.019 ns
     - +0.006, +0.020 ns

The antenna row is removed from the pending list. The remaining slew and capacitance misses sit on one scan-input net, where the ECO's slew repair put a `clkbuf_1` repeater (`wire21708`) in front of four diodes, on a net that the router left shorted. The fabric_clk tree has no levels (10 leaf cells behind its port buffer), and 12 of its clock pins are now over 150 ps at tt. Setup at ss fell from +0.207 ns before the ECO to +0.006 ns, which has not been traced. DRC, LVS, routing, the power grid and the RTL checks were not run on this layout.
