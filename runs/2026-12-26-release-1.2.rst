Release 1.2: three RTL changes laid out anew
============================================

Release 1.2 carries three RTL changes against release 1.0: the grant queue's aged flag, the end offset in 11 bits, and the wait limit on context inspections. The grant-queue fix alone had been tried as an ECO on the release 1.0 database, whose setup slack fell to -6.854 ns at global route (`2026-12-26-eco-timing.rst`). With two more changes to lay out, we ran the release flow again from an empty build folder instead. The flow, constraints, floorplan and sign-off configuration are those of release 1.0, so the run answers whether the same flow closes the changed RTL.

An earlier build of the grant-queue RTL alone stopped at global route on overflow at the lane-2 read edge (`2026-12-24-grant-fix-groute.rst`), so we watched that stage first. This time the overflow lay only at the SRAM edges, as in release 1.0, and the stage went on.

The first start of this build used `INSPECT_WAIT` = 8. Working the handshake through gave 15 wait states for a loaded `CTX_SELECT` write and 17 right after another core-register access, above the AHB-Lite recommendation of 16, so we stopped the build during placement, set 4 (commit bd9f474) and started again from an empty folder. The run names are final-bd9f474 for the build, whole-6c0b19c for the sign-off run with `--record`, and release-7040a52 for the release run on the same build.

Stages
------

`make final gds views BACKEND_THREADS=14`, at 8 threads up to placement and 14 from scan on. CI ran beside it at 4 threads from 10:20 to 10:40, during global route and the start of detailed routing.

.. list-table:: Stage times
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis, floorplan, power grid
     - 09:48
     - 1
   * - global and detailed placement
     - 10:06
     - 18
   * - scan, clock tree
     - 10:09
     - 3
   * - global route with its repair
     - 10:25
     - 16
   * - detailed route and antenna rounds, extraction
     - 11:55
     - 90
   * - ECO rounds 1 and 2 with their extractions
     - 12:17
     - 22
   * - last round, final database, GDS, views and their read-back
     - 12:22
     - 5

The build took 2 h 35 min. Lines from the stage logs::

    6_groute_before_repair: slow setup wns -0.239 tns -0.639, slow hold wns 0.291 tns 0.000, fast setup wns 3.586 tns 0.000, fast hold wns -0.008 tns -0.008
    global route overflow: 149 at SRAM edges, 0 cells elsewhere
    6_groute: slow setup wns 0.116 tns 0.000, slow hold wns 0.310 tns 0.000, fast setup wns 3.584 tns 0.000, fast hold wns 0.024 tns 0.000
    6_eco: setup 0.235, hold -0.008, 152 pins over slew or load, 7 clock leaves over 0.045 pF
    6_eco2: setup 0.334, hold 0.020, 8 pins over slew or load, 0 clock leaves over 0.045 pF
    6_eco_last: nothing to repair
    6_final: slow setup wns 0.334 tns 0.000, slow hold wns 0.187 tns 0.000, fast setup wns 3.847 tns 0.000, fast hold wns 0.020 tns 0.000

Detailed routing reached 0 violations after 17 passes. The antenna check then found 107 nets, and three rounds of repair and rerouting (13 nets, then 1, then none) ended with 0 violations and 0 antenna nets.

Sign-off
--------

`make signoff BACKEND_THREADS=14` found every stage up to date and ran the sign-off command with `--record`, then our own checks. The verdict::

    PASS  drc          3 of 3 items passed, 1800 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS uta: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Our own checks then passed: `SCAN PASS: 8 chains shift their own length`, `XPROP PASS`, `LATENCY PASS: context loop 5 <= 5, FCS update 1 <= 1`, `check_floorplan: PASS` (46.0% of the L) and `check_no_withdrawn: PASS`. The run took 34 minutes. We committed its record (7040a52) and ran `make signoff SIGNOFF_ARGS=--release` on the same build, which compares against that record. It ended ``SIGNOFF PASS uta: 30 passed; not applicable: frozen, rebuilt, levels, faults`` with ``PASS  record       17 of 17 items passed``, and the own checks passed again, in 35 minutes.

.. list-table:: Release 1.0 against release 1.2
   :header-rows: 1

   * - Figure
     - release-809199a
     - whole-6c0b19c
   * - Setup, func ss / fabric_clk / shift ss
     - +0.313 / +2.618 / +1.649 ns
     - +0.329 / +2.647 / +1.596 ns
   * - Hold, ff
     - +0.020 ns
     - +0.019 ns
   * - Port skew, clock-pin slew at tt
     - 0.420 ns, 137.7 ps
     - 0.451 ns, 137.3 ps
   * - IR drop, power
     - 0.346%, 129.7 mW
     - 0.346%, 129.8 mW
   * - Largest `dout1` load at tt
     - 15.1 fF
     - 20.9 fF (27.6 fF allowed)
   * - Synthesized cells, die area
     - 48,277, 7,571,494 um2
     - 48,542, 7,571,494 um2
   * - Mutants, coverage
     - 90% and 75%; 99.5% and 99.0%
     - 90% and 80%; 99.5% and 99.0%

What was not checked
--------------------

The release run used the build of final-bd9f474 and not a clean checkout with an empty build folder, which would have taken a second build. As before, DRC treats the SRAMs as the kit's black boxes and checks no density, LVS treats them as black boxes, the rtl equivalence rests on random cycles for 2 of 36,842 compare points, and the SRAM paths, power and IR are estimates from the typical-only SRAM view. The back-to-back bound of a `CTX_SELECT` write (15 wait states) was measured by a probe bench outside the repository, since the bench always leaves an idle cycle between transfers.
