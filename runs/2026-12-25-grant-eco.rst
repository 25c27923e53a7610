Grant-queue ECO on the release 1.0 database
===========================================

Release 1.0 has one erratum: the grant search compared 8-bit arrival stamps modulo 256, so a header missed a queued grant of its LLID that had waited 128 cycles or more. The fix gives each queue entry an aged flag, set at an age of 64. Rebuilding the block for it moved the placement and stopped at global route (groute-66a6bb5), so the fix is made as an ECO on the released routed database instead. The frozen design (`rtl/`, `model/`, `tb/`, `tests/`, constraints and flow) is the one of release 1.0, and `make` rebuilds its database. The RTL change and the bench change are the patches in `eco/grant_aged/`.

Bench on the patched and the unpatched RTL
------------------------------------------

The ECO's cases (`make eco-tree`) were run on the RTL of release 1.0 with the ECO's bench, through a configuration that names the release RTL and the patched cases (run eco-unpatched, commit 4b90e63). Only `grants` fails, at its first aged-flag part:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 39 s
         fail run/case=grants,casedir=cases: BENCH FAIL record 1 mismatch: expected 7ffffd8b 10004140, received 7ffffd8b 08004140

On the patched copy the ECO configuration passes lock, design, bench, coverage and mutants (run eco-function, commit 4b90e63): lines 99.5%, branches 99.0%, mutants 27 of 30 and 16 of 20. The `grants` case now refills every one of the 12 queue slots after the sweep has aged them, and a copy of the patched RTL that never clears the flag of one slot fails the case for each of the 12 slots. `reset_fabric` gained a `CTX_SELECT` write cut by a fabric reset, which catches the register-file mutant that survived release 1.0's mutant check. The seven other survivors have their reasons in the verification document (Verification, Surviving mutants).

The release database rebuilt
----------------------------

`make final gds views BACKEND_THREADS=14` on commit 35600dc, from an empty build folder, took 2 h 35 min (final-35600dc). It gave the figures of final-809199a: setup +0.354 ns at ss after the tree, and on the final database +0.313 ns at ss and +0.024 ns at ff in the flow's own report. The ECO starts from this database.

The cone copy
-------------

`scripts/eco_cones.py` compares the released and the patched netlist, both from the release's synthesis script. A register input whose cone has another structure is then compared over 65,536 random patterns, because Yosys orders cells by name and ABC then permutes the pins of cones that the change never touched (2,453 sinks were of another structure but equal). 112 register inputs changed (`found_start`, `found_length`, `released` and the two `hit` flags), and the 12 aged flags are new.

.. code-block:: text

   old netlist: 48287 cells, new netlist: 48488 cells
   changed sinks 112, added registers 12, removed registers 0, cone gates 1958
   gates in the released cones: 2540
   layout nets that the cones reuse: 228

The new cones reach back to registers, ports and the released nets that equal one of their nets. The first stage on the released database (eco-placed, on the database that the ECO stage writes before it routes) found the cone copy right in all but one register:

.. code-block:: text

   PASS  structure    7 of 7 items passed
   FAIL  frozen       6 of 7 items passed
         fail listed: 11 frozen.except names that match no change: ANTENNA_317, ANTENNA_318, ...
   FAIL  equiv        5 of 6 items passed
         fail registers: 1 of 12016 registers' next states differ from the synthesised netlist: u_grant.found_start[31]

The register's cone reused a released net that equalled its new net over the 65,536 patterns but differed in 10 of 262,144 others. A net of the layout is now reused only when both cones read the same leaves, at most 20 of them, and agree on all their combinations. That leaves 234 reuses and 2,116 gates to copy. The frozen check counts neither antenna diodes nor fill, so the diodes that go with the swept nets are listed apart and left out of its exceptions, as is the fill. On the next ECO database before routing (eco-placed, commit a2ec0ef), equivalence and the frozen table pass:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 36 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  frozen       7 of 7 items passed, 90 s
   goals: cells_added 2143 (at most 2660), cells_removed 1902 (at most 3175),
          cells_moved 1 (at most 22), nets_rerouted 3165 (at most 4043)

The moved cell, `_61936_`, is one of three released drivers that repair upsized for the loads of the new cones. The legalizer then shifted it by 1.4 um and 2.7 um (R0 to MX), since resized cells are not locked.

.. list-table:: Before and after the cone copy (database before routing)
   :header-rows: 1

   * - Figure
     - Release 1.0 (final-35600dc)
     - ECO (eco-placed)
   * - Cells
     - 48,277 after synthesis
     - +2,143, -1,902 (and 10 diodes)
   * - Registers
     - 12,004 scan flops
     - +12 (the aged flags), chains of 1,704 to 1,708
   * - Equivalence with the patched RTL's netlist
     - -
     - pass, 12,016 registers
   * - Setup at ss, hold at ff (flow, extracted)
     - +0.313 ns, +0.024 ns
     - not measured: no routed ECO database

Routing
-------

The ECO stage removes the fill, copies the cones, sweeps the gates that drive nothing any more (1,723 cells in the first two runs, 1,902 in the third), puts the aged flops on the clock leaf and reset net of the nearest register of the same clock and reset, adds each to a scan chain within 400 um that has taken the fewest new flops (chains of 1,704 to 1,708 flops), repairs slew and hold, legalizes the new cells with every other cell locked, and routes the nets of new cells and the nets that lost a pin. The first three runs did not converge:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global route
     - Detailed route
   * - eco-route-1
     - new cells at the mean of their connections
     - 17 min of maze routing, ended with congestion
     - 30,759 violations at 30% of the first pass, then one worker for 15 minutes, stopped
   * - eco-route-2
     - new cells on the places of the swept cells (total displacement 1,695 um), guides without capacity limits
     - 7 minutes
     - 30,205 violations at 30%, 64,281 at 60%, stopped
   * - eco-route-3
     - proven reuse only, and also the nets that lost a pin in the sweep routed again (3,406 nets)
     - 6 minutes
     - 28,247 violations at 30%, 122,120 after the first pass, stopped

The third run's first pass ended with these violations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 122120.
   Viol/Layer        mcon   met1    via   met2   via2   met3   met4
   Cut Spacing        167      0      2      0     31      0      0
   Metal Spacing        0   5273      0   3482      0    922      0
   Short                0  71116    260  36952     31   2716    331

Cause and fix
-------------

A control route on the released database, with the fill removed and nothing changed, was clean after one pass (0 violations in 2 min 52 s on 3 threads), so the start was sound and the shorts came from the change. Three faults of the stage were found on the saved database before routing:

- The placement was poor. The 3,404 nets to route had a half-perimeter wire length of 370 mm, where the 3,029 nets of the swept cells had 114 mm. All new cells started at one point, and each then took the nearest free place in turn, so the later ones landed far from their neighbours. Global placement of the new cells alone, with every released cell locked, gave 195 mm.
- The new cells had no supply connection (8,464 unconnected supply pins), since `global_connect` never ran on them. This made little difference to the router (16,155 against 16,697 violations at 30% of the first pass) but would have failed the layout checks.
- The new scan flops took `scan_en` at the root of its buffer tree, so that 2.9 mm net went back to the router whole. They now take the enable branch of the flop that they follow in the chain.

With these fixes (eco-route-4) the first pass ended at 38,116 violations, and the second pass fell only slowly. The new cells sat in 20 um bins with up to 144 signal pins, where the release's densest bin in the same area held 114, and the router had to thread them between fixed wires. In eco-route-5 the 5,097 released nets that lie wholly within 20 um of the new cells were also routed again, on their released guides. The passes went 34,120, 23,789, 57,929 and 47,552, so that was stopped.

eco-route-6 gave the new cells two sites of padding on each side (the densest bin then held 128 pins), and made the global router route the new nets and the region's nets together within the tracks' capacity (bounded to 10 rounds, since it also works on the overflow that detailed routing cleared at release). Global route took under a minute, and detailed routing fell from 11,367 to 3,644 violations in two passes of under 3 minutes each. At the third pass the router stopped on a pin without access point (DRT-1231, `u_merge.m2_early[18]/RESET_B`), and the stage routed that cell's nets again. The markers of the stopped route then stayed to the end of the session, so the count stood at exactly 3,644 for 60 passes. After that, `repair_antennas` crashed (signal 11 in `setDiodeLoc`) on the global router's state from before the sweep.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Detailed route
   * - eco-route-4
     - global placement of the new cells (one site of padding), supplies connected, scan enable from the branch
     - 38,116 after the first pass, 36,339 at 30% of the second, stopped
   * - eco-route-5
     - also the region's 5,097 released nets routed again (8,515 nets in all)
     - 34,120, 23,789, 57,929, 47,552 after the first four passes, stopped
   * - eco-route-6
     - two sites of padding, guides within capacity for the region (9,443 nets)
     - 11,367, 3,644, then DRT-1231 and 3,644 stale markers to the end; crash in antenna repair
   * - eco-route-7
     - route after a stop limited to 20 passes, antenna repair left to the timing rounds
     - as eco-route-6, then 3,644 stale markers; routed database written; extracted setup -40.238 ns at ss
   * - eco-route-8
     - repair of slew, load, setup and hold on placement estimates before legalization
     - 3,842 stale markers after the DRT-1231 stop; extracted setup -6.624 ns at ss before the timing rounds; the second round's route reached 0, then antenna repair crashed on a diode name

The stage now limits the route after such a stop to 20 passes, as the release's timing rounds do, and leaves antenna repair to those rounds, which run in sessions of their own. With that, eco-route-7 (commit 5fefae7) wrote the first routed ECO database in 22 minutes on 14 threads. Its route repeated eco-route-6 exactly up to the stop, and the route after it ended at the 3,644 stale markers, with 64 antenna nets for the timing rounds. On that database the sign-off command passed the logic and frozen checks, and its figures lie within the goals:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 18 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  frozen       7 of 7 items passed, 99 s
   cells_added 2148 (at most 2660), cells_removed 1902 (at most 3175), cells_moved 1 (at most 22),
   cells_resized 3, nets_rerouted 9156 (at most 10068)

The nets_rerouted goal now counts the region's released nets as well as the cones' own (6,025 nets wholly within 20 um of the new cells, taken from the stage's report), since routing them again is part of the change.

The first timing round skipped itself, as it does on a routed database with more than 50 router markers, and the second one's extracted timing showed the copied cones unsized:

.. code-block:: text

   6_eco2_before: slow setup wns -40.238 tns -2761.552, slow hold wns 0.185 tns 0.000,
                  fast setup wns -1.497 tns -15.890, fast hold wns 0.014 tns 0.000
   eco__60625_/Y (sky130_fd_sc_hd__o21ai_0)   slew 16.74 ns, 0.32 pF

The stage had repaired slew and load with extracted wires for the released nets and wire load models for the new ones (EST-0027), which found only 8 slew violations. The cones keep the synthesis netlist's sizes, and their nets now run up to a few hundred microns, so the stage now repairs slew, load, setup and hold on placement estimates for every net before legalization. That round was stopped.

In eco-route-8 (commit f5f3037) the repair on estimates inserted 100 buffers for slew and load and upsized 86 cells for 109 setup endpoints, and ended at +0.021 ns setup and +0.048 ns hold before routing. The route took the same course as before, with the DRT-1231 stop on the same pin, and wrote the database after 35 minutes in all. On it the logic and frozen checks pass again, and the goals' figures are cells_added 2,234 (at most 2,660), cells_removed 1,902, cells_moved 16 (at most 22), cells_resized 38 and nets_rerouted 9,591 (at most 10,790, with 6,747 region nets). The 16 moved cells are released drivers that setup repair upsized and the legalizer shifted, and the regenerated frozen table lists them.

Extraction shows that the estimates were far too low for the new nets. Before the second timing round the slow corner had -6.624 ns of setup slack (TNS -503.7 ns), on paths through the copied search logic whose buffers drive up to 0.64 pF:

.. code-block:: text

   6_eco2_before: slow setup wns -6.624 tns -503.730, slow hold wns 0.190 tns 0.000,
                  fast setup wns 3.787 tns 0.000, fast hold wns 0.017 tns 0.000
   eco__60997_/X (sky130_fd_sc_hd__buf_4)   fanout 10, 0.64 pF, slew 2.73 ns

The new cells are spread over about 520 by 530 um, so many of the copied nets span 400 um or more, and their routes through the crowded region are longer than a Steiner estimate. The release's timing rounds then repair on the extracted wires.

The first round skipped itself on the stale markers. The second upsized 45 cells, cloned 4 and buffered the heaviest nets, and ended with "Unable to repair all setup violations" (RSZ-0062). Its route of 1,253 nets reached 0 violations after 13,158, 3,972 and 2,976 in its first passes, which shows that the stale markers were the only ones left. Then `repair_antennas` crashed again (signal 11 in `setDiodeLoc`) on 82 antenna nets, in a fresh session this time. The repair names a new diode `ANTENNA_<n>` from a count of the diodes in the block, and `dbInst::create` returns nothing for a name that exists. The released database numbers its 6,553 diodes from 1 to 6,553, and the sweep removed 10 of them, so the next name was taken. The stage now gives the highest-numbered diodes the free numbers (6,543 diodes numbered 1 to 6,543 on that database), and antenna repair stays in the timing rounds. The stage, the timing rounds and the final stage were started again with this fix (commit bc94480) and had not finished when this record was written.

Not run
-------

The ECO's timing rounds, its final stage, GDS and views, and so the layout sign-off of the ECO configuration, the scan shift simulation of its netlist and its views, had not finished when this record was written. The four-state reset simulation and the latency check passed on the patched netlist and RTL (a99fc8f). The aged flops take their clock leaf and reset from registers of the same clock and reset 87 to 161 um away, since the nearest registers of the grant queue sit on gated clocks or have no reset.
