ECO in two rounds on extracted wires
====================================

The ECO of final-8c31fc4 left 390 router markers, 17 slew and 1 capacitance pins and 12 clock pins over 150 ps at tt. This record finds the cause of each and follows the ECO of 25a0a80, which works in two rounds on the routed database of route-513781d. Every stage ran at 14 threads.

The 390 markers
---------------

The sign-off routing check was run on final-8c31fc4 alone (routing-8c31fc4, `signoff run signoff/uta.toml --only routing`). It found no open and no short:

::

    FAIL  routing      6 of 7 items passed, 601 s
            fail pending/*: nothing fails under the pending row uta:routing: remove the row

So the markers were the router's, not the layout's. The stage log shows where they came from. The ECO's first route stopped on DRT-1231 during its iteration 0, after it had begun to route. The retry in the same session then started with the markers of the stopped run, and so did every later route of that session:

::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.                   (first route)
    [ERROR DRT-1231] Pin u_fcs.u_flags.g_group\[7\].restart_state\[25\]$_DFF_PN0_/RESET_B does not have access point
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 390 violations.                 (retry, and each antenna round after it)

The marker pairs fit this. Along `net21533`, a routed net that the ECO did not touch, the router reported a met2 short with `net15784` every 48.3 um, which is seven routing cells of 6.9 um, the size of the router's work windows, while `net15784` has no shape there in the final DEF. Its stale copy from the stopped run was never removed, and no iteration could reroute it.

The pin itself loses its access only in the ECO, on the same flop each time. Destroying the wires of every net of that cell gets the retry past it, as before.

Slew and load
-------------

In every round `repair_design` warned that it had no estimated parasitics and used wire load models (EST-0027). It found the misses on the extracted wires, but judged each net that it had changed with a wire load model, so it stopped one drive strength short on long nets and left 10 slew misses that it reported as repaired in the last round of final-8c31fc4. Most of the 132 misses of the routed database sit on nets of about 900 um from the logic to the SRAM pin buffers at the top of the context column, driven by `buf_4` cells that the global-route stage sized on its own estimates (`net15785`, 0.23 pF of wire, 1.13 ns at `sram_pin_buffer_0258/A`).

The timer keeps a net's extracted parasitics through a cell swap. On final-8c31fc4, `replace_cell place15785 sky130_fd_sc_hd__buf_8` took that pin from 1.125 to 0.780 ns.

Clock-pin slew
--------------

A timing run at tt on final-8c31fc4 (its typical SPEF and the kit's tt Liberty) gives the 12 pins of the sign-off clocks check. Seven are on one fabric_clk leaf and five on two core_clk leaves, so the pending row was wrong to put all of them on the fabric_clk tree:

.. list-table::
   :header-rows: 1

   * - Leaf net (sdlclkp_4)
     - Flops
     - Extracted load at ss
     - Clock-pin slew at tt
   * - `u_regs.u_ahb.data_gclk_1`
     - 7
     - 0.052 pF
     - 160.5 ps
   * - `u_fcs.u_flags.g_group[1].group_clk_10`
     - 3
     - 0.055 pF
     - 158.7 ps
   * - `u_grant.g_entry[3].gclk_1`
     - 3
     - 0.054 pF
     - 157.4 ps
   * - `u_grant.g_entry[2].gclk_1` (passes)
     - 3
     - 0.047 pF
     - 142.1 ps

These gates drive three to seven flops spread over 150 to 180 um, so their wire is well over the tree stage's estimate.

The change
----------

- The ECO runs in two rounds, each in a session of its own on wires extracted after the round before: the eco stage on the routed database, then the final stage on the eco stage's database (`flow/lib/eco.tcl`, `flow/lib/extract.tcl`, `flow/backend.mk`). A round's repairs and its router then start from true parasitics and a router without stale markers. A session that retried a route past DRT-1231 stops its later routes after 20 iterations, since the stale markers never clear. When the second round has nothing to route, the final stage routes once to check the wires.
- A clock-gate leaf over 0.045 pF of extracted load is cut at the widest gap between its flops, and the flops beyond it move to a copy of the gate.
- Drivers of pins over the limits are upsized step by step against the extracted wires, with the slew limit lowered by 10% while this runs.
- `repair_design` runs with 10% margins and puts repeaters on nets over 1 mm, for drivers that are already at their largest size.
- Cells on setup paths under 20 ps of slack are upsized one step at a time against the extracted wires, and a step is taken back unless it helps its endpoint and costs neither the worst setup slack nor the worst hold slack.

A first build of the two rounds, without the last two steps (uncommitted, trial-rounds-968be0c), showed why they were needed:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at ss
     - Hold at ff
     - Pins over slew or load
     - Clock leaves over 0.045 pF
     - Router markers
   * - routed database (route-513781d)
     - +0.207
     - -0.000
     - 131
     - 5
     - 0
   * - after round 1 (extracted)
     - -0.059
     - +0.025
     - 38
     - 1
     - 467 reported, stale
   * - after round 2 (final, extracted)
     - -0.110
     - +0.024
     - 14
     - 0
     - 0

The worst path after round 2 ran from `u_core_reset.stage2` through the reset fanout to the enable of the clock gate `u_frontend0.g_entry[1].u_gate.u_cell_23`, with a chain of thirteen `buf_2` repeaters from the global-route stage at about 0.37 ns each. `repair_timing` found no setup violation on that database, again on wire load models. Upsizing the cells of the six failing paths against the extracted wires, in a session on that final database, gave +0.321 ns of setup with hold still +0.024 ns. The 14 slew pins were a `mux2_8` at 1.40 ns on 0.35 pF of wire (`_00059_`, six diodes), a `buf_16` at 1.02 ns, and a net whose driver the round had upsized and then given four diodes.

The second build of the rounds (25a0a80, with the padding fix of 7669d25) added three steps that the first trial suggested: repeaters on every net over 1 mm (`repair_design -max_wire_length 1000`, 91 buffers on 95 nets), a 10% slew margin, and upsizing against a limit lowered to 0.9 ns (120 drivers). The routed database and the round's router behaved as before (the same DRT-1231 retry, 1,154 stale markers, no net over the antenna ratio after two rounds), but the first round's extracted figures were far worse:

::

    6_eco_last_before: slow setup wns -0.887 tns -1.768, slow hold wns 0.204 tns 0.000, ...
    6_eco_last: setup -0.887, hold 0.024, 331 pins over slew or load, 1 clock leaves over 0.045 pF

Which of the three steps did this was not traced, and all three were taken out again (656a448). Its final stage also stopped on the tie padding: a diode of the first round beside a tie cell fails the padding check of the next round's legalization, so that check runs without the padding now (the padding stands in for npc.2, and no diode is in a pair that breaks it).

The same flow without those steps (656a448)
-------------------------------------------

The flow of 656a448 is the two rounds with the clock-leaf split, the driver upsizing at the limit and the setup-path upsizing, and no repeaters. Run to the end (final-656a448, GDS and views read back), it gave exactly the figures of trial-rounds, since its first round is the same and the setup-path upsizing of its second round found no path under 20 ps:

::

    6_eco_last_before: slow setup wns -0.059 tns -0.059, slow hold wns 0.205 tns 0.000, fast setup wns 3.796 tns 0.000, fast hold wns 0.025 tns 0.000
    [INFO RSZ-0098] No setup violations found
    6_final: slow setup wns -0.110 tns -0.148, slow hold wns 0.203 tns 0.000, fast setup wns 3.793 tns 0.000, fast hold wns 0.024 tns 0.000

A partial sign-off run on final-656a448 (part-656a448, `--only routing,antenna,clocks,electrical,slack`) judged it:

::

    PASS  antenna      1 of 1 items passed
    OPEN  electrical   17 of 19 items passed
            fail slew/func/ss_100C_1v60: 35 pins over; worst place14774/A 1.411 ns (at most 1), ANTENNA_21/DIODE 1.411 ns (at most 1)
    FAIL  slack        44 of 45 items passed
            fail setup/func/ss_100C_1v60: -0.13123 ns (at least 0), u_core_reset.stage2$_DFF_PN0_/Q to u_frontend0.g_entry[1].u_gate.u_cell_23/GATE; 6 of 26537 endpoints miss, by 0.2703 ns in all
    PASS  routing      6 of 6 items passed
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row uta:clocks: remove the row

.. list-table::
   :header-rows: 1

   * - Figure
     - part-8c31fc4 (final-8c31fc4)
     - part-656a448 (final-656a448)
   * - router markers, sign-off routing
     - 390 reported, none real
     - none
   * - clock-pin slew at tt
     - 160.6 ps, 12 pins over
     - 137.6 ps, none over
   * - largest port register offset at ss
     - 0.416 ns
     - 0.422 ns
   * - slew and capacitance pins at ss
     - 17 and 1
     - 35 and 0
   * - setup at ss, hold at ff
     - +0.006, +0.020 ns
     - -0.131, +0.019 ns

The clocks row leaves the pending list, and a slack row joins it. The 35 slew pins count each pin at ss in sign-off's own limits, against 14 in the flow's report.

The upsizing ran after `repair_design` and `repair_timing`, and from there the timer no longer saw the path that the extracted wires fail, most likely because those commands replace the parasitics of the nets they touch with their own estimates (not shown). In a session of its own on final-656a448's database and SPEF, the same upsizing took setup to +0.321 ns (see above). Commit b7161f1 moves it ahead of them. That change has not been run, and no layout of the two-round ECO has been judged by sign-off yet. 
Routing time
------------

The routing trial that the last record asked for was run on a copy of the checkout (trial-pad-gr-968be0c): the placement stage with one site of padding on each side of every `a222oi_1` for the legalizer, and global routing with 0.6, 0.25, 0.2 and 0.0 kept back on met1 to met4, each stage from the same global-placement database, at 6 threads under the other runs. Its global route overflows by 181, all at SRAM edges (165 in groute-513781d), setup is +0.080 ns and hold +0.045 ns after the stage (+0.166 and +0.010 ns), and its antenna repair found 1,114 nets at the first iteration and 29 after the fifth (834 and 21). Detailed routing, against route-513781d:

.. list-table::
   :header-rows: 1

   * - Iteration
     - route-513781d markers
     - CPU
     - trial markers
     - CPU
   * - 0
     - 50,462
     - 1:48 h
     - 37,661
     - 1:45 h
   * - 1
     - 32,424
     - 1:34 h
     - 20,014
     - 1:45 h
   * - 2
     - 30,984
     - 1:20 h
     - 18,753
     - 1:12 h
   * - 3
     - 8,982
     - 1:54 h
     - 4,977
     - 1:33 h
   * - 4
     - 3,470
     - 0:47 h
     - 1,952
     - 0:43 h

The trial leaves about 40% fewer markers from iteration 1 on at about the same CPU time per iteration, and was down to 45 markers at iteration 12, where route-513781d still had 123. From there it did not converge: 8 to 62 markers stayed through iteration 57, each iteration taking seconds, where route-513781d reached 7 at iteration 16 and none after its antenna rounds. The trial was stopped at iteration 57, and which markers it kept was not read. Padding and the adjustment were tried together, so their shares are not known. Neither is taken into the flow yet.
