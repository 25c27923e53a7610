Runs
====

Each row is a run that decided something, with the commit of its sources. WNS, TNS and hold are for `core_clk` at ss_100C_1v60 (setup) and the worst corner in the run (hold), in ns. Before the clock tree, clocks are ideal. A dash means that the run did not reach that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-d12
     - before f50fe76
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 55,384 cells
     - first synthesis
   * - synth-d8
     - 46ea46d
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 49,097 cells
     - first synthesis
   * - ci-46ea46d
     - 46ea46d
     - global placement
     - +1.11
     - 0
     - +0.10 (ss, ideal)
     - -
     - -
     - 45.7% of 5.678 mm2
     - first placement
   * - place-46ea46d
     - 46ea46d
     - detailed placement
     - +1.15
     - 0
     - +0.10 (ss, ideal)
     - -
     - -
     - 45.9% of 5.678 mm2
     - first placement
   * - scan-trial
     - working tree between 96da1b2 and 64bf53b
     - scan stitching
     - +0.72
     - 0
     - +0.09 (ff, ideal)
     - -
     - -
     - -
     - back-end trial
   * - cts-f8b29d6
     - f8b29d6
     - clock tree
     - +0.03
     - 0
     - +0.05 (ff)
     - -
     - -
     - -
     - first routing
   * - groute-f8b29d6
     - f8b29d6
     - global route
     - -0.04
     - -0.08
     - +0.02 (ff)
     - 63
     - -
     - 61,351 cells
     - first routing
   * - route-f8b29d6
     - f8b29d6
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - 253
     - -
     - first routing
   * - cts-1342c5d
     - 1342c5d
     - clock tree
     - +0.18
     - 0
     - +0.05 (ff)
     - -
     - -
     - -
     - first routing
   * - groute-1342c5d
     - 1342c5d
     - global route
     - +0.11
     - 0
     - +0.04 (ff)
     - 69
     - -
     - -
     - first routing
   * - route-1342c5d
     - 1342c5d
     - detailed route, stopped
     - -
     - -
     - -
     - -
     - 290
     - -
     - first routing
   * - place-d780b10
     - d780b10
     - detailed placement
     - +1.25
     - 0
     - +0.05 (ss, ideal)
     - -
     - -
     - 45.7% of 5.678 mm2
     - spread placement
   * - cts-d780b10
     - d780b10
     - clock tree
     - +0.750
     - 0
     - +0.048 (ff)
     - -
     - -
     - -
     - spread placement
   * - groute-d780b10-trial
     - d780b10, without port buffers
     - global route
     - +0.019
     - 0
     - +0.033 (ff)
     - 56
     - -
     - -
     - spread placement
   * - groute-2df4138
     - 2df4138
     - global route
     - -0.671
     - -4.142
     - +0.033 (ff)
     - 57
     - -
     - -
     - spread placement
   * - route-2df4138
     - 2df4138
     - detailed route, antenna repair and a second route
     - -
     - -
     - -
     - -
     - 36 (notch edge)
     - -
     - spread placement
   * - final-2e50775
     - 2e50775 (GDS by 9137905)
     - ECO, fill, GDS, views; sign-off layout and timing groups
     - -0.114
     - -0.349
     - +0.021 (ff)
     - -
     - 9 (notch edge)
     - 7.28e5 um2 of cells
     - spread placement
   * - whole-c034ab2
     - c034ab2 (database of final-2e50775)
     - whole sign-off run, SIGNOFF FAIL
     - -0.114
     - -0.349
     - +0.021 (ff)
     - -
     - 9 (notch edge), 1 npc.2 in the GDS
     - 7.28e5 um2 of cells
     - spread placement
   * - place-064f207
     - 064f207
     - detailed placement
     - +1.43
     - 0
     - +0.05 (ss, ideal)
     - -
     - -
     - 45.7% of 5.678 mm2
     - clock leaves
   * - cts-064f207
     - 064f207
     - clock tree
     - +0.071
     - 0
     - +0.050 (ff)
     - -
     - -
     - -
     - clock leaves
   * - groute-064f207
     - 064f207
     - global route
     - +0.018
     - 0
     - +0.048 (ff)
     - 84 (SRAM edges)
     - -
     - 8.02e5 um2 of cells
     - clock leaves
   * - route-064f207
     - 064f207
     - detailed route, antenna rounds
     - -
     - -
     - -
     - -
     - 0
     - 8.05e5 um2 of cells
     - clock leaves
   * - final-064f207
     - 064f207
     - ECO, fill, GDS
     - +0.171
     - 0
     - +0.020 (ff)
     - -
     - 0 (router)
     - 8.06e5 um2 of cells
     - clock leaves
   * - whole-c3199f9
     - c3199f9 (database of final-064f207)
     - whole sign-off run, SIGNOFF FAIL (obsolete pending rows); open: antenna, clocks, electrical
     - +0.166
     - 0
     - +0.019 (ff)
     - -
     - 0 (router), 0 in the GDS
     - 7.53e5 um2 of cells (sign-off placement)
     - clock leaves
   * - cts-trunk-12, cts-trunk-24, cts-trunk-48
     - working tree of 06d4e4d on the scan database of 064f207
     - clock tree, 8, 7 and 6 H-tree levels
     - +0.143, +0.209, +0.163
     - 0
     - +0.050, +0.047, +0.047 (ff)
     - -
     - -
     - -
     - pin bands
   * - place-06d4e4d
     - 06d4e4d
     - detailed placement
     - -
     - 0
     - -
     - -
     - -
     - 45.9% of 5.678 mm2
     - pin bands
   * - cts-06d4e4d
     - 06d4e4d
     - clock tree
     - +0.555
     - 0
     - +0.049 (ff)
     - -
     - -
     - 7.82e5 um2 of cells
     - pin bands
   * - groute-8204f99
     - 8204f99
     - global route
     - +0.236
     - 0
     - +0.046 (ff)
     - 172 (151 at SRAM edges)
     - -
     - 7.99e5 um2 of cells
     - pin bands
   * - route-8204f99
     - 8204f99
     - detailed route
     - -
     - -
     - -
     - -
     - 0 router markers, 0 antenna nets
     - 8.0e5 um2 of cells
     - taps rebuild
   * - trial-gr-8204f99
     - 8204f99
     - iteration 0 of detailed route, two global-route adjustments
     - -
     - -
     - -
     - 354 and 220
     - 35,204 and 37,878 markers
     - -
     - taps rebuild
   * - trial-b-8204f99
     - 8204f99
     - detailed route, adjustment 0.6, 0.25, 0.2, 0.0, stopped before antenna rounds
     - -
     - -
     - -
     - 220 (200 at SRAM edges)
     - 0 router markers, 611 antenna nets
     - -
     - taps rebuild
   * - place-513781d
     - 513781d
     - detailed placement
     - -
     - 0
     - -
     - -
     - -
     - 45.9% of 5.678 mm2
     - taps rebuild
   * - trial-pad-513781d
     - 513781d
     - global placement, a222oi and a221oi padded
     - -
     - 0
     - -
     - -
     - -
     - 45.9% of 5.678 mm2
     - taps rebuild
   * - cts-513781d
     - 513781d
     - clock tree
     - +0.354
     - 0
     - +0.050 (ff)
     - -
     - -
     - 7.85e5 um2 of cells
     - taps rebuild
   * - groute-513781d
     - 513781d
     - global route
     - +0.166
     - 0
     - +0.010 (ff)
     - 165 (157 at SRAM edges)
     - -
     - 8.03e5 um2 of cells
     - taps rebuild
   * - route-513781d
     - 513781d
     - detailed route
     - +0.207 (extracted)
     - 0
     - -0.000 (ff, extracted)
     - -
     - 0 router markers, 0 antenna nets
     - 8.05e5 um2 of cells
     - taps rebuild
   * - final-8c31fc4
     - 8c31fc4
     - ECO, fill, GDS, views
     - +0.025 (extracted)
     - 0
     - +0.025 (ff, extracted)
     - -
     - 390 router markers after the ECO
     - 8.05e5 um2 of cells
     - taps rebuild
   * - part-8c31fc4
     - 8c31fc4
     - sign-off antenna, clocks, electrical, slack on final-8c31fc4
     - +0.006 (sign-off)
     - 0
     - +0.020 (ff, sign-off)
     - -
     - antenna passes; 17 slew, 1 capacitance, 12 clock-slew pins
     - -
     - taps rebuild
   * - routing-8c31fc4
     - 968be0c
     - sign-off routing check on final-8c31fc4
     - -
     - -
     - -
     - -
     - no open or short; the 390 router markers were stale
     - -
     - ECO rounds
   * - trial-rounds
     - 968be0c and uncommitted ECO rounds
     - final, two ECO rounds
     - -0.110
     - -0.148
     - +0.024
     - -
     - 0 router markers after round 2
     - -
     - ECO rounds
   * - eco-7669d25
     - 7669d25
     - ECO round 1, extracted; final stopped on the tie padding
     - -0.887
     - -1.768
     - +0.024
     - -
     - stale markers only; 331 slew and load pins
     - -
     - ECO rounds
   * - trial-pad-gr-968be0c
     - 968be0c with padding and GR adjustment
     - detailed route, stopped at iteration 57
     - +0.080 (global route)
     - 0
     - +0.045 (global route)
     - 181, all at SRAM edges
     - 45 markers at iteration 12, 8 to 62 from then to iteration 57
     - -
     - ECO rounds
   * - final-656a448
     - 656a448
     - final, two ECO rounds, GDS and views
     - -0.110
     - -0.148
     - +0.024
     - -
     - 0 router markers after round 2; 14 slew pins
     - 2.71e6 um2 design area
     - ECO rounds
   * - part-656a448
     - 656a448
     - sign-off routing, antenna, clocks, electrical, slack on final-656a448
     - -0.131 (sign-off)
     - -
     - +0.019 (ff, sign-off)
     - -
     - routing, antenna, clocks pass; 35 slew pins
     - -
     - ECO rounds
   * - route-ad2d59a
     - ad2d59a
     - detailed route, from an empty build folder
     - +0.207 (extracted)
     - 0
     - -0.000 (ff, extracted)
     - 157 at SRAM edges (global route)
     - 0 router markers, 0 antenna nets
     - 8.05e5 um2 of cells
     - clean build
   * - eco-315f391
     - 315f391
     - first ECO round, crashed in the antenna repair after its route
     - -
     - -
     - -
     - -
     - 501 stale router markers (20-iteration cap)
     - -
     - clean build
   * - eco-17633b5
     - 17633b5
     - first ECO round, two antenna rounds
     - +0.313 (extracted)
     - 0
     - +0.024 (ff, extracted)
     - -
     - 487 stale router markers, 0 antenna nets
     - 2.71e6 um2 design area
     - clean build
   * - final-17633b5
     - 17633b5
     - final, two ECO rounds, GDS and views
     - +0.313 (extracted)
     - 0
     - +0.024 (ff, extracted)
     - -
     - 0 router markers after round 2, 0 antenna nets; 51 slew pins (worst 2.82 ns), 1 capacitance pin
     - 2.71e6 um2 design area
     - clean build
   * - whole-17633b5
     - 17633b5 (database of final-17633b5)
     - whole sign-off run, SIGNOFF FAIL; failed: parasitics, power, ir (ECO buffer name against the SPEF), slack (obsolete pending row); open: electrical
     - +0.313
     - 0
     - +0.020 (ff)
     - -
     - 0 in the GDS; 51 slew pins (worst 2.822 ns), 1 capacitance pin
     - die 7,571,494 um2
     - clean build
   * - trial-last-round
     - e0e99b1 (last round only, on the database of final-17633b5)
     - final stage, the last ECO round
     - +0.313 (extracted)
     - 0
     - +0.024 (ff, extracted)
     - -
     - 0 router markers, 0 antenna nets; 0 slew or capacitance pins at ss and ff
     - -
     - last round
   * - final-440eead
     - 440eead (build began at 4cec12f, same stage inputs)
     - final database, GDS and views, from an empty build folder, ECO in three rounds
     - +0.313 (extracted)
     - 0
     - +0.024 (ff, extracted)
     - 157 at global route, SRAM edges
     - 0 router markers, 0 antenna nets; 0 slew or capacitance pins
     - 7.48e5 um2 of cells
     - three rounds
   * - whole-440eead
     - 440eead (database of final-440eead)
     - whole sign-off run, SIGNOFF FAIL only on the pending rows of parasitics, electrical, power and ir, under which nothing failed
     - +0.313
     - 0
     - +0.020 (ff)
     - -
     - 0 in the GDS; 0 slew, capacitance or fanout pins; IR 0.346%; 129.7 mW
     - die 7,571,494 um2
     - three rounds
   * - release-0ffa8d0
     - 0ffa8d0 (database of final-440eead, empty pending list)
     - sign-off command with --release, SIGNOFF PASS, 30 checks passed
     - +0.313
     - 0
     - +0.020 (ff)
     - -
     - 0 in the GDS; 0 slew, capacitance or fanout pins; IR 0.346%; 129.7 mW
     - die 7,571,494 um2
     - three rounds
   * - final-809199a
     - 809199a (v1.0; flow and RTL of 440eead)
     - final database, GDS and views, from an empty build folder in a clean checkout
     - +0.313 (extracted)
     - 0
     - +0.024 (ff, extracted)
     - 157 at global route, SRAM edges
     - 0 router markers, 0 antenna nets
     - 7.48e5 um2 of cells
     - release
   * - release-809199a
     - 809199a (database of final-809199a)
     - `make signoff SIGNOFF_ARGS=--release`, SIGNOFF PASS, 30 checks passed, own checks pass
     - +0.313
     - 0
     - +0.020 (ff)
     - -
     - 0 in the GDS; 0 slew, capacitance or fanout pins; IR 0.346%; 129.7 mW
     - die 7,571,494 um2
     - release
   * - groute-66a6bb5
     - 66a6bb5 (RTL of e5a40a9, flow of 440eead)
     - global route, stopped at FLW-0060 (overflow away from the SRAMs)
     - +0.072 (after the tree)
     - 0
     - +0.049 (ff, after the tree)
     - 419 (253 at SRAM edges, 150 cells at the lane-2 read edge)
     - -
     - 48,488 cells
     - grant-fix groute
   * - final-35600dc
     - 35600dc
     - final database and views (release 1.0 rebuilt, 2 h 35 min)
     - +0.313
     - 0
     - +0.024 (ff, flow)
     - -
     - -
     - same as final-809199a
     - grant ECO
   * - eco-function
     - 4b90e63
     - ECO configuration: lock, design, bench, coverage, mutants on the patched copy
     - -
     - -
     - -
     - -
     - -
     - 48,488 cells (synthesis)
     - grant ECO
   * - eco-route-1
     - ebdaebb
     - ECO stage, stopped in detailed routing (global route 17 min with overflow, 30,759 violations at 30%, one worker)
     - -
     - -
     - -
     - congestion
     - 30,759+
     - +1,976 / -1,723 cells
     - grant ECO
   * - eco-route-2
     - ebdaebb with the placement and guide changes of a2ec0ef
     - ECO stage with the new cells on the swept cells' places, stopped in detailed routing (64,281 violations at 60%)
     - -
     - -
     - -
     - congestion
     - 64,281+
     - +1,982 / -1,723 cells
     - grant ECO
   * - eco-unpatched
     - 4b90e63
     - the ECO's bench and cases on the release 1.0 RTL: only grants fails
     - -
     - -
     - -
     - -
     - -
     - -
     - grant ECO
   * - eco-placed
     - a2ec0ef
     - ECO database before routing: structure, equiv (12,016 registers), frozen and the ECO goals pass
     - -
     - -
     - -
     - -
     - -
     - +2,143 / -1,902 cells, 1 moved
     - grant ECO
   * - eco-route-3
     - a2ec0ef
     - ECO stage with proven reuse and lost-pin nets, stopped after the first detailed-route pass
     - -
     - -
     - -
     - -
     - 122,120 (first pass)
     - +2,143 / -1,902 cells
     - grant ECO
   * - eco-route-4
     - cec074a without the region rip-up
     - ECO stage with global placement of the new cells, supplies connected, scan enable from the branch; stopped in the second detailed-route pass
     - -
     - -
     - -
     - -
     - 38,116 (first pass)
     - +2,146 / -1,902 cells
     - grant ECO
   * - eco-route-5
     - cec074a
     - as eco-route-4, and the region's 5,097 released nets routed again; stopped after four passes
     - -
     - -
     - -
     - -
     - 34,120, 23,789, 57,929, 47,552
     - +2,148 / -1,902 cells
     - grant ECO
   * - eco-route-6
     - 5fefae7 without the 20-pass limit
     - two sites of padding, guides within capacity; DRT-1231 stop, then a crash in antenna repair
     - -
     - -
     - -
     - GRT-0115 (congestion warning)
     - 11,367, 3,644, then 3,644 stale markers
     - +2,148 / -1,902 cells
     - grant ECO
   * - eco-route-7
     - 5fefae7
     - routed ECO database; structure, equiv, frozen pass; goals' figures within bounds; extracted setup of the unsized cones failing
     - -40.238 (ss, extracted, first timing round)
     - -2761.552
     - +0.014 (ff)
     - -
     - 3,644 stale markers
     - +2,148 / -1,902, 1 moved, 9,156 nets rerouted
     - grant ECO
   * - eco-route-8
     - f5f3037 (frozen table of 753be5a)
     - routed ECO database with repair on estimates; structure, equiv, frozen pass, goals' figures within bounds; the second timing round routed to 0 violations and then crashed in antenna repair (diode name taken)
     - -6.624 (ss, extracted, before the timing rounds)
     - -503.730
     - +0.017 (ff)
     - GRT-0115 (congestion warning)
     - 3,842 stale markers
     - +2,234 / -1,902, 16 moved, 9,591 nets rerouted
     - grant ECO
   * - final-2b56c99
     - 2b56c99
     - release database rebuilt on a new machine, to the views (3 h 39 min)
     - +0.313
     - 0.000
     - +0.024 (ff)
     - -
     - 0
     - as final-809199a
     - ECO timing
   * - eco-route-9
     - 5a5f6e7
     - ECO stage with the released cells and nets held in repair; stopped by RSZ-3006 in repair_design
     - -
     - -
     - -
     - -
     - -
     - -
     - ECO timing
   * - eco-route-10
     - 5a5f6e7 with only nets held
     - stopped by ODB-0372 in repair_timing
     - -
     - -
     - -
     - -
     - -
     - -
     - ECO timing
   * - eco-route-11
     - 5a5f6e7 without holds
     - repair on global routes stopped by EST-0104; timing after legalization -0.092 and on global routes -4.964
     - -4.964 (ss, global routes)
     - -373.996
     - -0.056 (ff)
     - GRT-0115 (congestion warning)
     - -
     - +2,234 / -1,902 cells
     - ECO timing
   * - eco-route-12
     - 43a8751 (frozen table of 753be5a)
     - routed ECO database with no DRT-1231 stop; structure, equiv, frozen pass, goals' figures within bounds; the first timing round ran, its route slow to converge
     - -6.854 (ss, extracted, before the timing rounds)
     - -533.589
     - +0.018 (ff)
     - GRT-0115 (congestion warning)
     - 0
     - +2,234 / -1,902, 16 moved, 9,531 nets rerouted
     - ECO timing
   * - eco-gpl-modes
     - 43a8751 with timing- and routability-driven global placement of the new cells, in a scratch copy
     - stopped after legalization; the same placement as eco-route-12, neither mode engaged
     - -0.092 (ss, placement estimates)
     - -0.149
     - +0.048 (ff)
     - -
     - -
     - +2,234 / -1,902 cells
     - ECO timing
   * - final-8bb679a
     - 8bb679a (`INSPECT_WAIT` 8)
     - stopped during global placement, when the handshake analysis put a loaded `CTX_SELECT` write above 16 wait states
     - -
     - -
     - -
     - -
     - -
     - 48,430 cells in the synthesis report
     - release 1.2
   * - final-bd9f474
     - bd9f474
     - release 1.2's RTL from an empty build folder to the views (2 h 35 min); extracted figures of the flow
     - +0.334
     - 0.000
     - +0.020 (ff)
     - 156 (149 at SRAM edges)
     - 0
     - 48,552 cells in the synthesis report
     - release 1.2
   * - whole-6c0b19c
     - 6c0b19c (database of final-bd9f474)
     - `make signoff`, SIGNOFF PASS, 29 checks passed, own checks pass, record written
     - +0.329
     - 0
     - +0.019 (ff)
     - -
     - 0 in the GDS; 0 slew, capacitance or fanout pins; IR 0.346%; 129.8 mW
     - die 7,571,494 um2
     - release 1.2
   * - release-7040a52
     - 7040a52 (database of final-bd9f474)
     - `make signoff SIGNOFF_ARGS=--release` on the same build, SIGNOFF PASS, 30 checks passed, record compared, own checks pass
     - +0.329
     - 0
     - +0.019 (ff)
     - -
     - as whole-6c0b19c
     - die 7,571,494 um2
     - release 1.2

The records:

- `2026-12-22-first-synthesis.rst`: the cell count per unit and the deskew depth.
- `2026-12-22-first-placement.rst`: the first placement of the full design from an empty build folder.
- `2026-12-22-backend-trial.rst`: scan stitching and the first clock-tree attempts.
- `2026-12-22-first-routing.rst`: clock trees, global routing and the detailed routes that did not converge.
- `2026-12-22-spread-placement.rst`: placement at a lower density, balanced port registers, and routing again.
- `2026-12-23-clock-leaves.rst`: clock leaves by load, scan ports in func, the notch edge, npc.2 pairs, antenna rounds, and the rebuilt layout.
- `2026-12-23-pin-bands.rst`: pin bands and pin buffers at the SRAMs, chain ends as port registers, trunk depth, and repair after legalization and diodes.
- `2026-12-23-taps-rebuild.rst`: the rebuild with taps in the pin bands, the routed layout, and the time of detailed routing.
- `2026-12-23-eco-rounds.rst`: the stale router markers of the ECO, repair on wire load models, clock-gate leaves, the ECO in two rounds, and the routing-time trial.
- `2026-12-24-clean-build.rst`: the build from an empty folder, net splits and repeaters in the ECO, and the crash after diodes were removed.
- `2026-12-24-last-round.rst`: the slew pins left by the second round, and the ECO in three rounds.
- `2026-12-24-three-rounds.rst`: the build from an empty folder with the ECO in three rounds, and its sign-off runs.
- `2026-12-24-release.rst`: release 1.0 from a clean checkout, and the grant-queue fault found after it.
- `2026-12-24-grant-fix-groute.rst`: the grant-queue change through global route, which stopped on overflow at the lane-2 read edge.
- `2026-12-25-grant-eco.rst`: the grant-queue fix as an ECO on the release 1.0 database: the patched bench, the cone copy, its equivalence and the routes that did not converge.
- `2026-12-26-eco-timing.rst`: where the ECO's setup slack goes between placement and global route, the repair on global routes that the tools stopped, and pin access before the route.
- `2026-12-26-release-1.2.rst`: release 1.2, the three RTL changes laid out anew by the release flow, and its sign-off runs.
