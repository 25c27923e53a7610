Clean build with the ECO's net splits and repeaters
===================================================

This run builds the block from an empty `build/` with `make signoff BACKEND_THREADS=14`, in a fresh clone. The build began at commit ad2d59a. Commits 8d0f9d4 and 315f391 change only `flow/uta/eco.tcl`, an input of the eco and final stages alone, and were pulled into the clone while the detailed route ran, so every stage from the ECO on ran on 315f391. The stages before it have the same inputs at both commits, and make judges them by content.

Stages up to the routed database
--------------------------------

Synthesis, floorplan, power grid, placement, scan, clock tree and global route gave the figures of the runs up to groute-513781d again, to the last digit (global route: setup +0.166 ns at ss, hold +0.010 ns at ff, overflow 157 at the SRAM edges). The detailed route followed route-513781d's marker counts iteration by iteration and ended with no marker, and `check_antennas` found no net over the ratio after the third antenna round. The extracted routed database has setup +0.207 ns at ss and hold -0.000 ns at ff, as before.

.. list-table:: Stage times, placement at 8 threads and every later stage at 14
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis
     - 00:44
     - 2
   * - floorplan and power grid
     - 00:45
     - 1
   * - global placement
     - 01:14
     - 29
   * - detailed placement
     - 01:15
     - 2
   * - scan
     - 01:21
     - 5
   * - clock tree
     - 01:25
     - 5
   * - global route
     - 01:59
     - 34
   * - detailed route and three antenna rounds
     - 05:14
     - 195

Changes to the ECO
------------------

The partial sign-off run part-656a448 left 35 slew pins at ss, worst 1.411 ns on `_00059_`, a net whose driver `upsize_drivers` had already taken to `mux2_8`, the largest size of its family. Upsizing cannot repair such a net. Two steps were added after the driver upsizing, and both the upsizing and these steps now aim at 0.95 ns, 5% under the limit, since the antenna diodes that follow the last repair add load (a net that the second round of final-656a448 had upsized ended at 1.02 ns with four diodes).

- A heavy net whose driver has no larger size gets a copy of the driver beside it, which takes the sinks beyond the widest gap along the net's longer side (the split that the clock-gate leaves already used).
- A heavy net with one sink gets a `buf_8` halfway between driver and sink, or a third or a quarter of the way where a macro and its 30 um halo cover the middle. `_00059_` is of this kind. On the global-route database it runs 540 um from the mux at (376, 1394) um to one buffer at (799, 1277) um, and its estimated wire is already 0.32 pF.

Both steps were tried first in sessions of their own on the clock-tree and global-route databases of this build, with the violators forced, to see the database edits, the legalization and the refusal of a second split of the same gate in one round.

First ECO round on 315f391: crash
---------------------------------

The first round began from the extracted routed database and found the same misses as before, then split five clock-gate leaves, upsized 67 drivers in two passes, and split or buffered ten nets:

::

    6_eco: setup 0.207, hold -0.000, 131 pins over slew or load, 5 clock leaves over 0.045 pF
    split_heavy_nets: _00059_ has one sink, 6 diodes removed
    buffer_net: _00059_, sky130_fd_sc_hd__buf_8 at 586.174 1335.55 um
    split_heavy_nets: net18782, 5 diodes removed
    split_net: net18782, 13 of 15 sinks to place18782_split_6_eco
    6_eco: 264 nets routed again

At 315f391 the diodes on a split or buffered net were destroyed, on the reasoning that they had been placed for wires that were going. The route then went as in every earlier ECO (the DRT-1231 retry on the same flop, 501 stale markers to the 20-iteration cap), and the antenna repair that followed crashed:

::

    [INFO ANT-0002] Found 14 net violations.
    [INFO GRT-0012] Found 18 antenna violations.
    Signal 11 received
     2# odb::dbInst::getBBox()
     3# grt::RepairAntennas::setDiodeLoc(...)

The only new kind of database edit in that round was `dbInst_destroy` on diodes, and `setDiodeLoc` read the box of an instance, so commit 17633b5 keeps the diodes. On a buffered net they move with the sink, beside which the antenna repair had placed them. The ECO ran again from the routed database.

First ECO round on 17633b5
--------------------------

With the diodes kept, the first round made the same edits (five clock-gate leaves split, 67 drivers upsized, four nets buffered and six split, 6 hold buffers, 264 nets routed again), passed the antenna repair and ended with no net over the ratio after its two antenna rounds. Its router again stopped once on DRT-1231 at the same flop and kept 487 stale markers, which the second round's fresh session judges again. The extracted figures that open the second round (eco-17633b5), against those of the same point in final-656a448:

.. list-table::
   :header-rows: 1

   * - After the first round
     - final-656a448
     - eco-17633b5
   * - setup at ss, extracted
     - -0.059 ns
     - +0.313 ns
   * - hold at ff, extracted
     - +0.025 ns
     - +0.024 ns
   * - pins over slew or load (flow's report, 1.0 ns)
     - 38
     - 15
   * - clock-gate leaves over 0.045 pF
     - 1
     - 1

The second round, in the final stage, split the remaining leaf (`u_regs.u_ahb.data_gclk_1`), upsized five drivers, buffered two nets and split one again, and routed 27 nets again. Its router, in a session of its own, ended with no marker, and its antenna rounds found 3, 1 and 0 nets over the ratio.

Final stage
-----------

The final database (final-17633b5, the layout picture in runs/) has, in the flow's own report on extracted wires, setup +0.313 ns at ss and hold +0.024 ns at ff, so the setup path of part-656a448 is gone. Electrical got worse, though. Three nets are over the slew limit, and the worst is a net that the second round's antenna repair loaded with 16 diodes:

::

    max slew
    place18213/A                            1.00    2.82   -1.82 (VIOLATED)
    ANTENNA_6552/DIODE                      1.00    2.82   -1.82 (VIOLATED)
    u_context.history_context[11]$_DFF_P_/D    1.00    2.82   -1.82 (VIOLATED)
    load_slew21710/X                        1.00    2.82   -1.82 (VIOLATED)
    sram_pin_buffer_0264/A                  1.00    1.07   -0.07 (VIOLATED)
    _42993__split_6_eco_split_6_eco_last/Y    1.00    1.01   -0.01 (VIOLATED)
    max capacitance
    load_slew21710/X                        0.08    0.16   -0.07 (VIOLATED)

The diodes numbered above 6,500 are the second round's. So the cause named in the closure plan still stands: the last stage that changes cells adds diodes and reroutes after its last repair, and nothing judges the nets again before sign-off. The next step is a repair of the nets that the last antenna round touched, on freshly extracted wires, followed by their route, as the last edit of the final stage.

.. list-table::
   :header-rows: 1

   * - Final database, flow's report, extracted
     - final-656a448
     - final-17633b5
   * - setup at ss
     - -0.110 ns
     - +0.313 ns
   * - hold at ff
     - +0.024 ns
     - +0.024 ns
   * - router markers after round 2
     - 0
     - 0
   * - nets over the antenna ratio
     - 0
     - 0
   * - slew pins (nets), worst
     - 14 (3), 1.40 ns
     - 51 (3), 2.82 ns
   * - capacitance pins
     - 0
     - 1 (0.16 pF against 0.08)


What is unchecked
-----------------

- The new steps were tried on the clock-tree and global-route databases with forced violators and then run only in this build. The refusal of a second buffer on the same net in one round was not seen, since the trial's second call found no free point and returned first.
- A heavy net that reaches a port would have stopped the stage, since the split and the buffer take only instance sinks. Commit acf46cb leaves such a net to sign-off. It is not in the run of 17633b5, which met no such net.
- A split copy of a data driver goes beside the driver, so a split does not shorten the wire to the far sinks, only the load on each driver. A buffered net's buffer stands at a point on the straight line between driver and sink, which the route need not follow.
- The diodes of a buffered net move with its sink. Those of a split net stay on whichever driver their position gives them, and the antenna repair after the route adds what the new wires need.

Reports on the final database
-----------------------------

`make sram-read-report` and `make clock-report` were run on final-17633b5 in a folder of their own (the same scripts, at one thread). The read report gives a largest `dout1` load of 15.3 fF (lane 2 bank 1) and a least read slack of +1.81 ns at ss, from lane 0 bank 0 `dout1[20]` to `u_context.c2_lane0_start[20]`, an estimate on the typical-only SRAM view.

The clock report stopped at its first step, because reading the final SPEF against the database gave six warnings:

::

    [WARNING STA-1648] build/uta/6_final_slow.spef line 2029897, instance u_context.ram_write_row\[21\]_buffer_6_eco_last:A not found.

The second round had buffered `u_context.ram_write_row[21]` and named the buffer from the timer's name of the net, with bare brackets, while the database keeps the netlist's escaped names. The SPEF writer escaped the brackets, and the name no longer matched. The read report does not stop on such warnings, and that net is a write-row net, not on a read path. Commit a9b8188 names new buffers from the database's name. The clock figures in the integration notes remain those of final-064f207.

Sign-off run
------------

`make signoff` of this build ran the sign-off command on final-17633b5 (whole-17633b5): SIGNOFF FAIL, with power, ir and parasitics failed on the SPEF name mismatch above, slack failed only because its pending row is obsolete (setup +0.313 ns at ss, hold +0.020 ns at ff), and electrical open (51 slew pins, worst 2.822 ns, and one capacitance pin at 155.2 fF). DRC, LVS, routing, antenna, clocks (port skew 0.420 ns, clock-pin slew 137.7 ps) and the die-area goal pass. The scan shift simulation, the floorplan check and the withdrawn-macro check pass. runs/signoff.csv is the run's record.
