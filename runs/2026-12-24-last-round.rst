The last ECO round
==================

The final database of the clean build (final-17633b5) had no router marker and no antenna net, but the sign-off run on it (whole-17633b5) found 51 pins over the 1.0 ns slew limit at ss and one over the capacitance limit. They sit on three nets, and we read each of them on that database with its extracted SPEF.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Driver cell
     - Sinks, diodes
     - Load
     - Slew at ss
     - Where it came from
   * - net21710 (``load_slew21710``)
     - clkbuf_1
     - 2, 14
     - 0.155 pF
     - 2.82 ns
     - inserted by the second round's repair_design on ``inspect_data[11]``, whose driver is an sdfxtp_4 at its largest size; it drives 104 um to one flop and 550 um to a buffer
   * - net15791 (``place15791``)
     - buf_8
     - 1, 31
     - 0.299 pF
     - 1.07 ns
     - a 920 um net to an SRAM pin buffer, under the limit on the first round's wires and over it after the second round's diodes
   * - ``_11122__split_6_eco_split_6_eco_last``
     - nor4_4
     - 1, 0
     - 0.042 pF
     - 1.01 ns
     - the second round's driver copy, beside its driver and 160 um from its sink

The first net is the cause of most of the pins. When a round reads SPEF, repair_design has no wire estimate for a net that it creates, and judges it by wire load models::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.
    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 2 nets.

So it picked the smallest clock buffer for 550 um of wire. The next round would have seen that net on extracted wires, but the second round was the last.

The fix (commit e0e99b1) adds a round. The first two rounds run in eco stages of their own (``6_eco`` on the routed database, ``6_eco2`` on the first round's), each with the full repair list. The final stage runs the last round on the second round's extracted wires, and it leaves out repair_design and setup repair, whose buffers drive nets that no extraction has seen. It keeps the clock-leaf split, driver upsizing, the driver copy or buf_8 repeater for a driver at its largest size, setup-path upsizing and hold repair.

Trial on final-17633b5
----------------------

Before the change went into a build we ran the last round on the database of final-17633b5, with its fill removed and the SPEF that its final stage had written (the round-2 buffer whose name the SPEF does not match had no parasitics there, and was judged by wire load models). The round took 17 minutes at 8 threads::

    6_eco_trial: setup 0.313, hold 0.024, 51 pins over slew or load, 0 clock leaves over 0.045 pF
    upsize_drivers: pass 1, 2 drivers upsized
    upsize_drivers: pass 2, 1 drivers upsized
    buffer_net: _11122__split_6_eco_split_6_eco_last, sky130_fd_sc_hd__buf_8 at 950.384 935.849 um
    6_eco_trial: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

No antenna round was needed, so no diode came after the repair. On the wires that the stage extracted afterwards, report_check_types found no slew, capacitance or fanout pin at ss or ff.

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - final-17633b5
     - Trial
   * - net21710
     - clkbuf_1, 2.82 ns
     - clkbuf_4, 0.72 ns
   * - net15791
     - buf_8, 1.07 ns
     - buf_12, 0.44 ns
   * - ``_11122__split_6_eco_split_6_eco_last``
     - nor4_4, 1.01 ns
     - nor4_4 to a buf_8 halfway, 0.67 ns and 0.09 ns
   * - Pins over slew or load at ss
     - 52
     - 0
   * - Setup at ss, hold at ff (extracted)
     - +0.313 ns, +0.024 ns
     - +0.313 ns, +0.024 ns

The trial is not a flow run. It started from a database that the committed flow no longer makes, and no sign-off run was made on it.

What is left
------------

The last round can still need an antenna repair after its route, and diodes added there are judged only by sign-off. In the trial none was needed. The second round's repair_design still judges its own buffers by wire load models, and the last round then repairs what is over on extracted wires. That costs one more extraction and round (about 20 minutes).
