Timing of the grant-queue ECO
=============================

The routed ECO of eco-route-8 had -6.624 ns of setup slack at ss on extracted wires, although repair on placement estimates had ended at +0.021 ns. This record follows that gap from placement to global route, and gives the second attempt at the ECO's timing.

The release database rebuilt
----------------------------

The machine was new, so `make final gds views BACKEND_THREADS=14` rebuilt the release database from an empty build folder on commit 2b56c99 (final-2b56c99, 3 h 39 min to the views, against 2 h 35 min for final-35600dc on the earlier machine). The flow's figures are those of final-809199a:

.. code-block:: text

   6_final: slow setup wns 0.313 tns 0.000, slow hold wns 0.204 tns 0.000,
            fast setup wns 3.791 tns 0.000, fast hold wns 0.024 tns 0.000

Where the slack goes
--------------------

The stage now reports timing at three points on the same cells: after repair on placement estimates, after legalization, and on the global routes of the new and region nets (eco-route-12, commit 43a8751).

.. code-block:: text

   eco_placed:     slow setup wns  0.021 tns    0.000, fast hold wns  0.048
   eco_legalized:  slow setup wns -0.092 tns   -0.149, fast hold wns  0.048
   eco_groute:     slow setup wns -4.964 tns -373.996, fast hold wns -0.056

Legalization moved no cell more than 21.4 um and cost 0.11 ns. The global routes cost 4.9 ns. On the worst path the copied search logic drives loads through nets whose global routes carry three to four times the capacitance of their placement estimate:

.. code-block:: text

   eco__60950_/X (buf_4)      fanout 10, 0.55 pF, slew 2.35 ns   (global routes)
   eco__60779_/Y (a221oi_1)   fanout 1,  0.05 pF, slew 2.63 ns   (global routes)
   eco__62129_/X (buf_4)      fanout 10, 0.146 pF, half perimeter 398 um   (placement estimate)

The global router reports congestion (GRT-0115) for the new and region nets, which it must fit between the released wires. The guide boxes of a net, summed over layers so that a via stack counts more than once, cover 1.2 to 1.5 times the half perimeter for the clock trunk nets on these paths and 3 to 4.3 times for released data nets of 40 to 90 um. For the new fanout nets of 170 to 400 um on the failing paths they cover 5 to 7 times (`eco__62129_` 398 um against 2,042 um, `eco__61510_` 169 against 1,145). This points to detours of the new nets round the crowded region. The gap appears at global route, so a repair on placement estimates cannot see it.

Repair on the global routes
---------------------------

The release's own global-route stage repairs on global-route parasitics, so the ECO stage was given a second repair at that point. Two forms failed:

- In eco-route-9 (commit 5a5f6e7) the released nets and cells that no new cell touches were held by `setDoNotTouch`, so that repair on estimates of released wires, which extraction had passed, would add nothing there. `repair_design` stopped at once on `[ERROR RSZ-3006] Failed to insert buffer before loads for net _27064_`, at a load pin of a held cell.
- In eco-route-10, with only the nets held, `repair_timing` stopped on `[ERROR ODB-0372] Attempt to disconnect iterm _62054_/A1 of dont_touch net net16585`.
- In eco-route-11, without holds, `repair_design` after `estimate_parasitics -global_routing` stopped on `[ERROR EST-0104] inconsistent parasitics state`. The reports above come from that run and from eco-route-12, which gave the same figures.

The stage therefore keeps its repair on placement estimates and only reports the global-route timing. This is the second attempt at the ECO's timing. It has not closed it.

Pin access before the route
---------------------------

Every ECO route until eco-route-8 stopped once on DRT-1231 at `u_merge.m2_early[18]/RESET_B` and was retried, which left stale markers and made the first timing round skip itself. The stage now runs `pin_access` before the route and clears the wires of a cell whose pin has no access point, so that the route starts without a stopped route's markers. In eco-route-12 `pin_access` found no such pin and the route did not stop.

The route and the checks on it
------------------------------

eco-route-12 (commit 43a8751) wrote the routed ECO database in 32 minutes at 14 threads. Its route went from 11,551 violations after the first pass to 0, without a stop:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 11551.
   [INFO DRT-0199]   Number of violations = 3740.
   [INFO DRT-0199]   Number of violations = 3058.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   ECO: 2234 cells added, 1902 removed, 16 moved, 22 resized, 10281 nets routed again, 6747 of them only for room

On it, with the frozen table of 753be5a, the sign-off command's structure, equiv and frozen checks pass, and the goals' figures are cells_added 2,234 (at most 2,660), cells_removed 1,902 (at most 3,175), cells_moved 16 (at most 22), cells_resized 38 and nets_rerouted 9,531 (at most 10,790). The goals check itself fails in such a subset run on the two figures that only the bench and the placement check measure. Extracted, the slow corner had -6.854 ns of setup slack before the timing rounds (TNS -533.6 ns), and the fast corner +0.018 ns of hold. Since the route left no markers, the first timing round ran this time, with 1,058 pins over the slew or load limit and 8 clock leaves over 0.045 pF.

The first timing round on extracted wires split 8 heavy clock leaves and the heaviest data nets, buffered one-sink nets, upsized 328 cells on the failing paths in four passes, then repaired slew, load, hold and setup, and ended at +0.022 ns on its own estimates, whose new buffers the timer judges by wire load models (EST-0027). Its route of 1,196 nets started at 12,957 violations and needed more than 15 passes of about 5 minutes each, where the release's rounds route in minutes, because it works in the same crowded region. The rounds, the final stage and the views had not finished when this record was written, so the ECO's extracted timing after repair and its layout sign-off are not known.

A trial of the stage with `global_placement -timing_driven -routability_driven` for the new cells (eco-gpl-modes, in a scratch copy of the flow, stopped after legalization) gave the same placement to the last digit (+0.021 ns after repair, -0.092 ns after legalization). The placer's log shows neither mode at work, and its overflow fell from 0.83 to its target in 434 iterations.

Next
----

The slack is lost at global route, in the crowded region around the new cells. The third attempt should give the new nets routing room, for example by also freeing the released nets that only pass through the region, or by copying smaller cones, and should be judged on the global routes before detailed routing.
