Pin bands at the SRAMs, chain ends as port registers, and a shallower trunk
==========================================================================

The whole run whole-c3199f9 left three groups open: antenna, clocks and electrical. Commits 06d4e4d and 8204f99 change the floorplan, the clock tree and the repairs for each, and the layout was built again from the floorplan (runs place-06d4e4d to groute-8204f99). The outline is frozen from here on, at the bounding box that the 45% derivation gives for the frozen netlist (2,980.34 x 2,540.48 um).

Write and read nets at the macros
---------------------------------

Every macro had a hard halo of 30 um on each side, and the strip under the south row was blocked as well. The SRAM pins sit on the macro edges, so every write net (din0, wmask0, addr0, csb0, web0) crossed an empty halo to its pin, and no diode or buffer could stand within 30 um of it. The nine antenna nets of whole-c3199f9 were all SRAM `din0` pins on met4:

::

    net23085  u_context.u_ram_lane1_bank1.u_macro/din0[6]  met4  ratio 19,070 against 13,589

The read outputs had the same halo. A `dout1` pin may drive 27.6 fF, and 24 of them drove up to 111.6 fF, because their routes to the capture cells ran along the crowded strip above the south row:

::

    dout1 pins 320, largest load 111.6 fF at u_context.u_ram_lane2_bank1.u_macro/dout1[10] (ss, extracted)
    u_context.c2_read[81]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   16.71   16.51    0.20 (MET)

Each halo now leaves a band with rows next to the macro, 9.5 um deep along the north and south edges and 16 um wide along the west and east edges, and the strip under the row and the west margin stop short of the bands. Before global placement, `flow/uta/sram_pins.tcl` finds every SRAM signal pin from its shape and puts a `buf_4` next to each input (830 cells with the `buf_8` below; clocks and tied pins are left out) and a `buf_8` next to each `dout1` pin, at the nearest free site of the band on the pin's edge. The cells are fixed during global placement and legalized with the rest afterwards. Marked dont_touch, they stopped timing-driven placement (RSZ-3006 on a net that they load), so they are not, and repair keeps existing buffers (`repair_timing -skip_buffer_removal`).

Port registers at the chain ends
--------------------------------

The clocks check found one port register outside the 500 ps window at ss:

::

    port_skew/func/ss_100C_1v60/core_clk  fail  0.74184 ns (at most 0.5), u_core_reset.stage2$_DFF_PN0_/CLK at 4.714, mean 5.456

`u_core_reset.stage2` ends scan chain 6. Since the scan ports have functional budgets, the first and last flop of each chain are port registers, but the tree's port balancing listed no scan port. Each chain's `scan_in` and `scan_out` now join the port group of its clock. After the tree, the core_clk port registers (475 of them, 461 before) span 5.454 to 5.903 ns against a mean of 5.654 ns, at placement parasitics.

Trunk depth
-----------

The worst path of final-064f207 had 5.66 ns of clock insertion at ss through ten `clkbuf_16` trunk stages. We built the tree three times on the scan database of 064f207 with the H-tree stopping at 12, 24 and 48 leaf cells a tap:

.. list-table::
   :header-rows: 1

   * - Leaf cells a tap
     - Levels
     - Trunk and tap buffers
     - Insertion at ss, earliest to latest (ns)
     - Setup after the tree (ss)
     - Hold after the tree (ff)
   * - 12
     - 8
     - 621
     - 4.54 to 6.27
     - +0.143
     - +0.050
   * - 24
     - 7
     - 493
     - 4.42 to 6.04
     - +0.209
     - +0.047
   * - 48
     - 6
     - 405
     - 4.20 to 5.98
     - +0.163
     - +0.047

Wire delay dominates the trunk, so fewer levels with longer spans save little insertion. The tree now stops at 24 leaf cells a tap.

Repair after legalization and diodes
------------------------------------

The capacitance misses of whole-c3199f9 outside the SRAMs were small repair buffers with long wires:

::

    wire24144/X  clkbuf_1 at (2711, 200)  283.6 fF  six loads at (1480 to 1494, 540)

The buffer was added by the ECO's repair, on the straight line from its driver in the AHB corner to the request synchronizer, which crosses lane 3 bank 1. The legalizer moved it to the nearest free site, east of that macro's halo, and nothing repaired the net again. The ECO's antenna rounds then added four diodes to it. The global-route stage now repairs slew and load once more after legalization and its diodes, and the ECO repairs slew and load again after its antenna rounds and routes what it touched, so no step adds load after the last repair.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - Before (064f207)
     - After (06d4e4d, 8204f99)
   * - tree (placement parasitics)
     - setup at ss, hold at ff
     - +0.071, +0.050
     - +0.555, +0.049
   * - tree
     - core_clk levels, trunk and tap buffers
     - 8, 621
     - 7, 482
   * - global route, before repair
     - setup at ss, capacitance misses
     - -0.145, 66
     - -1.061, 1
   * - global route
     - overflow at SRAM edges
     - 84
     - 151
   * - global route
     - antenna violations, first and last repair iteration
     - 1,504 and 19
     - 1,431 and 25
   * - global route
     - setup at ss, hold at ff, after repair
     - +0.018, +0.048
     - +0.236, +0.046
   * - global route
     - slew misses found by the second repair
     - no second repair
     - 33, mended with 16 buffers

The first try of the second global-route repair ran inside the incremental routing window, which reroutes after every change, and had made no progress after seven minutes. It was stopped, and the repair now runs before the window opens (8204f99). The pin bands add overflow at the SRAM edges (151 against 84), which the stage accepts within one routing cell of a macro. Detailed routing and the ECO on this database follow in route-8204f99 and final-8204f99.

Taps in the pin bands
---------------------

CI's early run on the placed database of 9d45906 failed the taps check:

::

    FAIL  placement    0 of 2 items passed, 110 s
            fail tapped_rows: 3.4305 % (at most 2), of the rows lie over 15 um from a tap, as a row at (24.38, 65.28)
            fail taps: 660 cells lie over 15 um from a tap: place18503 at (530.84, 1166.88), ...

The west and east pin bands hold row pieces of 13 to 16 um, and tapcell had put no tap in any of them (2,962 pieces). Since 513781d each row piece shorter than twice the tap distance gets a tap at its middle unless a tap already lies within the tap distance of both ends, and the early run on the new floorplan passes placement. The databases of place-06d4e4d to final-8204f99 were built before that fix, so they carry the fault, and a sign-off run on them would fail the placement check. The next build from the floorplan carries the taps.
