Release 1.0 from a clean checkout
=================================

This is the release run of the block. A fresh clone of commit 809199a got an empty `build/`, and `make signoff SIGNOFF_ARGS=--release BACKEND_THREADS=14` built it to GDS and the hand-off views, ran the sign-off command with `--release`, and then ran our own checks. Nothing else ran on the machine during the detailed route. The clone sat beside the locked limits, so the lock check compared them. The run names are final-809199a for the build and release-809199a for the sign-off run, and commit 809199a carries the tag v1.0.

The flow and RTL of 809199a are those of 440eead. The commits between them change only the README, the documents, runs/, the sign-off target's handling of `--release` and the pending list.

Stages
------

Every stage gave the figures of final-440eead to the last digit. The last ECO round made the same edits::

    upsize_drivers: pass 2, 1 drivers upsized
    upsize_drivers: pass 3, 0 drivers upsized
    buffer_net: _11122__split_6_eco_split_6_eco2, sky130_fd_sc_hd__buf_8 at 950.384 935.849 um
    6_eco_last: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

.. list-table:: Stage times at 8 threads up to placement and 14 from scan on
   :header-rows: 1

   * - Stage
     - Ended
     - Minutes
   * - synthesis, floorplan, power grid
     - 19:43
     - 1
   * - global and detailed placement
     - 19:56
     - 13
   * - scan, clock tree
     - 20:00
     - 4
   * - global route
     - 20:17
     - 17
   * - detailed route and antenna rounds, extraction
     - 21:47
     - 90
   * - ECO rounds 1 and 2 with their extractions
     - 22:16
     - 30
   * - last round, fill, final database, GDS, views and their read-back
     - 22:27
     - 10
   * - sign-off command and our own checks
     - 22:57
     - 30

The whole `make signoff` took 3 h 14 min.

Sign-off
--------

The command's verdict::

    PASS  drc          3 of 3 items passed, 1644 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS uta: 30 passed; not applicable: frozen, rebuilt, levels, faults

Our own checks then passed: `SCAN PASS: 8 chains shift their own length`, `XPROP PASS`, `LATENCY PASS: context loop 5 <= 5, FCS update 1 <= 1`, `check_floorplan: PASS` (45.9% of the L) and `check_no_withdrawn: PASS`. The command refuses `--record` together with `--release`, so runs/signoff.csv still holds the record of whole-440eead. The record check compared this run against it and passed, and every figure in the report equals that record.

.. list-table:: Release run against the earlier clean build
   :header-rows: 1

   * - Figure
     - whole-440eead
     - release-809199a
   * - Verdict
     - SIGNOFF FAIL (four obsolete pending rows)
     - SIGNOFF PASS
   * - Setup, func ss / fabric_clk / shift ss
     - +0.313 / +2.618 / +1.649 ns
     - +0.313 / +2.618 / +1.649 ns
   * - Hold, ff
     - +0.020 ns
     - +0.020 ns
   * - Port skew, clock-pin slew at tt
     - 0.420 ns, 137.7 ps
     - 0.420 ns, 137.7 ps
   * - IR drop, power
     - 0.346%, 129.7 mW
     - 0.346%, 129.7 mW
   * - Synthesized cells, die area
     - 48,277, 7,571,494 um2
     - 48,277, 7,571,494 um2

As before, DRC treats the SRAMs as the kit's black boxes and checks no density, LVS treats them as black boxes, the rtl equivalence rests on random cycles for 2 of 36,791 compare points, and the SRAM paths, power and IR are estimates from the typical-only SRAM view.

Found after the release
-----------------------

The RTL of this release misses a queued grant that has waited 128 cycles or more, because the grant search compares 8-bit arrival stamps modulo 256. A grant queued for 256 cycles or more also becomes ineligible again for up to 12 cycles. The extended `grants` case fails on it (`BENCH FAIL record 1 mismatch: expected 7ffffd8b 10004140, received 7ffffd8b 08004140`). Commit e5a40a9 mends the RTL, and that RTL passes the bench, coverage and mutants, the latency check and the four-state reset check on its synthesized netlist (48,488 cells). It has not been through layout, and this release does not contain it.
