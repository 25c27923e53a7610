Integration notes
=================

The analyzer is one flat block, `uta`, with an L-shaped outline. The GATE parser is placed in the notch at the northeast corner, and its pins face the notch's south edge (the grant stream) and west edge (`gate_time`). The channel inputs enter on the west edge above the context memories, next to the front ends' PCS and FEC. The record stream, AHB-Lite, the interrupt, clocks, resets and scan enter on the south edge east of the context memory row.

Clocks and resets
-----------------

`core_clk` (12.8 ns) and `fabric_clk` (20 ns) are asynchronous to each other, and both clock ports are used at 40 ns by the tester in scan shift. Each reset is active low, asserted asynchronously and released inside the block through a two-stage synchronizer, so the chip may drive either reset from any domain. With `test_mode` at 1 the synchronized resets follow their pins directly.

After a core reset the block sweeps its context memory for 256 core cycles. Envelopes that arrive in that time are counted on `DROP_SWEEP`, and `STATUS` bit 20 shows the sweep. Software should wait for it to end (or for `IRQ_STATUS` bit 16) before it relies on records.

The time base
-------------

The GATE parser must drive `gate_time` with its own count of core cycles, the same count in which it gives grant start times. The analyzer stamps every word with it and keeps no time counter of its own, so grants and burst times agree across a reset of the analyzer alone.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block
   * - `ch0_*`, `ch1_*`
     - core_clk
     - 5.1 ns input delay
   * - `gate_*`
     - core_clk
     - 4.5 ns input delay
   * - `rec_data`, `rec_valid`, `rec_last`
     - core_clk
     - 7.0 ns output delay
   * - `rec_ready`
     - core_clk
     - 7.0 ns input delay; it drives the output register's hold enable without a register, as valid/ready requires
   * - AHB-Lite and `irq`
     - fabric_clk
     - 10 ns input and output delay
   * - `scan_in`, `scan_out`
     - both, in shift
     - 10 ns each way at 40 ns
   * - `scan_in`, `scan_out`
     - both, in functional mode
     - a quarter of the chain's clock period each way (3.2 ns on core_clk, 5.0 ns for chain 7 on fabric_clk)

Port delays count from the mean clock arrival at the block's registers, and every port is constrained with a `sky130_fd_sc_hd__buf_2` driver and a 10 fF load.

Power
-----

The block's supply pins are the met5 strap ends on its west and east edges (`VPWR` and `VGND`). Signals use met1 to met4, and the notch holds no metal of the block. Each SRAM is budgeted at 4 mW for IR analysis. The static IR drop limit of 3% applies to this level; the chip's own drop adds to it.

Open items at hand-off
----------------------

The clock trees, routing, GDS and the hand-off views (LEF with the L outline, Liberty per corner, netlist, SPEF, SDC per mode) are built by `make views` once the back-end stages are complete. The README's table gives the state of every target.
