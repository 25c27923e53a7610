Rebank of the SRAMs
===================

The analyzer keeps its 512 contexts and its record buffer in ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), each with a read-write port 0 and a read port 1. The frozen plan had five 512x32 macros (`sky130_sram_2kbyte_1rw1r_32x512_8`). The foundry's memory release withdraws that shape for yield, so we rebanked both memories onto the 256-row macro, and the flow leaves the 512x32 out of its memory list.

Banks
-----

.. list-table:: Memories in the frozen plan and as built
   :header-rows: 1

   * - Memory
     - Frozen plan
     - Built
   * - Context, 512 x 128 bits
     - four 512x32, one per 32-bit lane
     - eight 256x32, four lanes by two banks, bank LLID[8], row LLID[7:0]
   * - Record buffer, 256 records of two words
     - one 512x32
     - two 256x32, word 0 in `u_record.u_ram_word0` and word 1 in `u_record.u_ram_word1`, at the same row
   * - Macros
     - five
     - ten

A context read drives the row LLID[7:0] to port 1 of both banks of a lane and enables only the bank that LLID[8] names. Lanes 1 to 3 are read for every operation, lane 0 only for a header operation. The C4 write of lanes 1 to 3 and the lane-0 write-back go through port 0 of their LLID's bank. Because the lane-0 write buffer drains one write per bank per cycle, the two banks give it two drains where a single 512-row macro would have given one.

The sweep after a core reset writes the same row of all eight context macros in each cycle, so it takes 256 cycles. A 512-row macro would have needed 512.

The record writer puts word 0 and word 1 of a record into the two record macros at one row in a single cycle, and the reader takes them back one word per cycle through port 1. The buffer still holds 256 records.

Placement
---------

The floorplan script places the macros by instance name and derives every position from the outline and the macro's LEF size, as the specification (Upstream traffic analyzer: specification, section Floorplan) describes. The SRAM's read port (`dout1`) lies on its top edge when it is placed R0.

.. list-table:: Macro placement
   :header-rows: 1

   * - Macros (`u_context.` or `u_record.` omitted)
     - Place
     - Orientation
   * - `u_ram_lane0_bank0`, `u_ram_lane0_bank1`
     - west column, lowest pair
     - bank 0 R0, bank 1 MX above it
   * - `u_ram_lane1_bank0`, `u_ram_lane1_bank1`
     - west column, above lane 0
     - bank 0 R0, bank 1 MX above it
   * - `u_ram_lane2_bank0`, `u_ram_lane2_bank1`, `u_ram_lane3_bank0`, `u_ram_lane3_bank1`
     - south row east of the column, in this order from west to east
     - R0
   * - `u_ram_word0`, `u_ram_word1`
     - above lane 3 bank 0 and lane 3 bank 1, midway up to the notch
     - MX

The reasons are these.

- In the column the two banks of a lane face each other, so both read ports end on one 60 um channel. The lane's bank mux and C1 read register sit in that channel, a short way from either bank. The macros follow the data flow, and lane 0's read goes on to the FCS engine, whose cells the placer puts just east of the column (First clock trees and detailed routing, section Detailed route).
- In the row the read ports face north into the logic and the write ports face a 60 um channel along the south edge. The half-cycle read is the critical one and gets the short way, while write data has a whole cycle. The two banks of a lane stand side by side here, so the bank mux can be close to only one of them.
- No macro is rotated by 90 degrees. The supply pins are vertical met4 bars at both ends of each macro, and the horizontal met5 straps must cross them.
- The record macros did not fit east of the row, so they stand above its east end, mirrored so that their read ports face the record writer in the strip to the southeast.
- Macros keep 60 um channels between each other and 40 um to the core edge, because every macro has pins on all four sides. A macro's top edge lies 0.8 um above a multiple of 6.9 um, the size of a global-routing cell, an offset at which these SRAMs route.

Bank select in the half cycle
-----------------------------

The macro takes the row address at the rising edge that ends C0 and drives `dout1` after the falling edge in the middle of C1. The data then has the rest of the half cycle to pass the bank mux and reach the C1 read register (`c2_read` for lanes 1 to 3, which holds the data in C2, and the lane-0 registers). The bank select is the C1 copy of LLID[8], which is loaded at the same rising edge as the macro's address, so it has settled long before the data. The rebank therefore adds one 2:1 mux on the data leg of each bit and no stage.

For lane 0 the bank mux is followed by the C0 capture and restart select and by the newest-state select, so lane 0 has more logic ahead of its register than the other lanes. The worst read path on the extracted database is nevertheless one of lane 3 in the row, where bank 1's data passes eleven repeaters to a mux whose bank 0 input has none. Lines from the sign-off setup report of run whole-c3199f9 (func, ss_100C_1v60):

.. code-block:: text

   Startpoint: u_context.u_ram_lane3_bank1.u_macro (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_context.c2_read[81]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      6.4000   clock core_clk (fall edge)
     11.2353 v u_context.u_ram_lane3_bank1.u_macro/clk1 (sky130_sram_1kbyte_1rw1r_32x256_8)
     12.0995 v u_context.u_ram_lane3_bank1.u_macro/dout1[17] (sky130_sram_1kbyte_1rw1r_32x256_8)
     15.3366 v wire21437/X (sky130_fd_sc_hd__buf_6)        eleven repeaters from the pin
     16.0574 v _35207_/X (sky130_fd_sc_hd__mux2_2)          bank mux, bank 0 on A0 without a repeater
     16.5110 v u_context.c2_read[81]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)
     16.7108   data required time
      0.1999   slack (MET)

The macro's clock-to-output comes from its only view, which is typical, with the 10% derate of the constraints, so the slack is an estimate. The repeaters take most of the time from the pin to the register, and these read nets are also among the capacitance misses of that run. The slack of the final run goes in the table below, in the row kept for it.

Fixed latencies
---------------

Both fixed latencies of the frozen plan are unchanged. The context loop is five cycles from a lookup to the cycle in which the next lookup of the same LLID sees its result, and the FCS update is one cycle. The bank mux sits inside C1 and adds no stage, the forwarding compares whole 9-bit LLIDs, and the FCS engine's X0 cycle does not touch the macros, so neither loop changed.

`make latency` (`tests/latency/run.sh`) measures both on the RTL in Verilator and fails above five and one cycles. Its context-loop envelopes use LLIDs from 0x140, in bank 1, and its long frame LLID 0x0A5, in bank 0.

Figures
-------

No run was made with the plan's five macros, so only the macro area has a counterpart from the plan. Figures that rest on the typical-only SRAM view are marked as estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Half-cycle read slack, `dout1` to the C1 read register, func, ss, extracted (estimate)
     - +0.200 ns, lane 3 bank 1 `dout1[17]` to `c2_read[81]`. Every other read path is outside the five worst core_clk endpoints, of which the fifth has +0.242 ns.
     - whole-c3199f9
   * - Half-cycle read slack, final run (estimate)
     - +1.81 ns, lane 0 bank 0 `dout1[20]` to `c2_lane0_start[20]`, from `make sram-read-report`. The largest `dout1` load is 15.3 fF, on lane 2 bank 1.
     - final-440eead
   * - Context loop, FCS update
     - 5 cycles, 1 cycle
     - `make latency` on commit 46ea46d
   * - Macro area, built (ten of 479.78 x 397.50 um)
     - 1.907 mm2
     - kit LEF
   * - Macro area, frozen plan (five of 683.10 x 416.54 um)
     - 1.423 mm2
     - kit LEF
   * - Area of the L at 45.7% utilization
     - 5.678 mm2
     - place-064f207
   * - Power on the workload at tt (estimate)
     - 129.7 mW, of which 70.1 mW in the macros
     - whole-440eead
   * - Static IR drop, worst rail (estimate)
     - 0.35% (6.2 mV on VPWR, at lane 2 bank 1)
     - whole-440eead

The rebank adds 0.484 mm2 of macro area. Taps take 1.6% of every row, so at 45% utilization each mm2 of macro costs (1 - 0.016) / (0.45 - 0.016) = 2.27 mm2 of L, and the rebank accounts for about 1.1 mm2 of the L. For the IR analysis each macro is taken at 4 mW, so the ten macros bring 40 mW where the plan's five would have brought 20 mW at the same figure. On the workload the sign-off power check gives 70.1 mW for the ten macros together (whole-440eead), from the typical-only view.
