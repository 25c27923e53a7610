Build from an empty folder with the ECO in three rounds
=======================================================

This run builds the block from an empty `build/` with `make signoff BACKEND_THREADS=14` in a fresh clone, on a machine with nothing else running. The build began at commit 4cec12f and the clone was pulled to 440eead during the detailed route. The commits between them change the README, the documents, the CI entry and the utilization bounds of the floorplan check, and no input of any flow stage, so every stage ran on the content of both commits. The run names are final-440eead and whole-440eead.

Stages
------

Every stage up to the second ECO round gave the figures of the clean build before it to the last digit (global route: setup +0.166 ns at ss, hold +0.010 ns at ff, overflow 157 at the SRAM edges; routed and extracted: setup +0.207 ns, hold -0.000 ns). The detailed route ended with no marker, and its antenna rounds found 109, 9, 1 and then 0 nets over the ratio. The first ECO round made the same edits as eco-17633b5 and routed 264 nets again, and the second routed 27 nets and ended with no antenna net after three antenna rounds.

The last round, in the final stage, repeated the trial on final-17633b5 (trial-last-round) exactly::

    6_eco_last: setup 0.313, hold 0.024, 51 pins over slew or load, 0 clock leaves over 0.045 pF
    upsize_drivers: pass 1, 2 drivers upsized
    upsize_drivers: pass 2, 1 drivers upsized
    buffer_net: _11122__split_6_eco_split_6_eco2, sky130_fd_sc_hd__buf_8 at 950.384 935.849 um
    6_eco_last: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

No antenna round followed, so no diode came after the last repair.

.. list-table:: Stage times at 8 threads up to placement and 14 from scan on
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis, floorplan, power grid
     - 14:38
     - 1
   * - global and detailed placement
     - 14:56
     - 18
   * - scan, clock tree
     - 15:00
     - 4
   * - global route
     - 15:18
     - 18
   * - detailed route (main route 71 min) and antenna rounds, extraction
     - 16:54
     - 96
   * - ECO rounds 1 and 2 with their extractions
     - 17:26
     - 32
   * - last round, fill, final database, GDS, views
     - 17:37
     - 11
   * - sign-off command and the project's own checks
     - 18:08
     - 31

The whole `make signoff` took 3 h 31 min. The earlier clean build (route-ad2d59a) took 195 minutes for the detailed route and its antenna rounds. This one took 96, with the same marker counts per iteration at the same thread count, and a 4-thread CI run beside it for its first 14 minutes only.

Sign-off
--------

The sign-off command on final-440eead (whole-440eead) ended SIGNOFF FAIL on four checks, and in each the only failing item was the pending row itself::

    FAIL  parasitics   3 of 4 items passed, 285 s
            fail pending/*: nothing fails under the pending row uta:parasitics: remove the row
    FAIL  electrical   19 of 20 items passed, 286 s
    FAIL  power        4 of 5 items passed, 455 s
    FAIL  ir           2 of 3 items passed, 622 s
    SIGNOFF FAIL uta (not signed off): 24 passed; failed: power, ir, parasitics, electrical

Every other check passed, lock was not applicable in the clone (no lock folder beside it), and the scan shift simulation, the four-state reset simulation, the latency check, the floorplan check and the withdrawn-macro check passed. The rows were removed (commit 7a9c682), and the record file was taken from this run's `--record` (commit 0ffa8d0). The sign-off command was then run with `--release` on the same database from the main checkout, where the lock folder is present (release-0ffa8d0)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 1437 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS uta: 30 passed; not applicable: frozen, rebuilt, levels, faults

This verdict comes from the command alone on a database built from an empty folder. `make signoff SIGNOFF_ARGS=--release` from a clean checkout of the release commit was not run, since it takes about three and a half hours. The sign-off target passed `--record` together with `--release`, which the command refuses, and now leaves `--record` out for a release.

The floorplan check now holds utilization to 45% +/- 1 point (commit 440eead). It passed at 45.9% in this run, and on a copy of the placed database with 6,000 flops removed it failed at 43.2% with exit 1::

    FAIL utilization: 43.2% of the L (5.678 mm2), between 44 and 46%

.. list-table::
   :header-rows: 1

   * - Item
     - whole-17633b5
     - whole-440eead
   * - setup at ss, func
     - +0.313 ns
     - +0.313 ns
   * - hold at ff
     - +0.020 ns
     - +0.020 ns
   * - pins over slew, capacitance at ss
     - 51, 1
     - 0, 0 (worst slew 0.126 ns)
   * - largest dout1 load at tt
     - -
     - 15.1 fF (27.6 fF allowed)
   * - nets without parasitics
     - 2
     - 0
   * - power on the workload at tt
     - not measured
     - 129.7 mW
   * - static IR drop, worst rail
     - not measured
     - 0.346% (6.2 mV, VPWR)
   * - port skew, clock-pin slew at tt
     - 0.420 ns, 137.7 ps
     - 0.420 ns, 137.7 ps
   * - DRC, LVS, routing, antenna
     - pass
     - pass

What was not run: DRC checks the SRAMs as the kit's black boxes and no density, and LVS treats them as black boxes. The power and IR figures rest on the typical-only SRAM view, with each SRAM at 4 mW, and are estimates.
