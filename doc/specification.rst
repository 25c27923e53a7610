Upstream traffic analyzer: specification
========================================

The upstream traffic analyzer (`uta`) watches both upstream wavelengths of the PON after the front ends' PCS and FEC. Each channel delivers one 128-bit word per core cycle, which is 10 Gb/s at 78.125 MHz. The analyzer deskews the two channels, merges the envelopes of each LLID back into byte order, checks the FCS of every frame, keeps a 128-bit context for each of 512 LLIDs, checks bursts against the grants that the GATE parser reports, and writes one record per envelope to the DMA engine. Every envelope yields a record or is counted as dropped.

The block is closed flat on sky130hd, as one level whose top module is `uta`. It holds ten 256x32 SRAMs (`sky130_sram_1kbyte_1rw1r_32x256_8`), which replace the five 512x32 macros of the frozen plan. The foundry's memory release withdraws the 512x32 shape, so the flow builds its memory list from the installed kit and leaves that shape out.

What is seen at the ports and registers is given in the interface document (Interface of the upstream traffic analyzer). This document covers the architecture, the memories, the clocks, the floorplan and the budgets.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Relation
   * - `core_clk`
     - 12.8 ns
     - 0.4 / 0.05 ns
     - asynchronous to `fabric_clk`
   * - `fabric_clk`
     - 20.0 ns
     - 0.6 / 0.05 ns
     - asynchronous to `core_clk`

There are two modes. In `func` both clocks run at their functional periods with `scan_en` and `test_mode` held at 0. In `shift` both clocks come from the tester at 40 ns on the same ports and keep their names, with `scan_en` and `test_mode` held at 1.

Each domain has its own active-low reset, released through a two-stage reset synchronizer (`uta_reset_sync`). The crossings between the domains are the register handshake, the counter reads, the `DOMAIN` status and the interrupt. The fabric side raises a request with the address, write flag and write data held stable, and the core side answers with an acknowledge while it holds the read data stable. Each of the two control signals crosses through a two-stage synchronizer (`uta_sync`). The fabric side raises a new request only after it has seen the acknowledge fall, so a reset of either side in mid-handshake cannot pair a new request with an old acknowledge. The interrupt level and the core's reset state cross to the fabric through the same synchronizer. Synchronizers, clock gates and SRAMs are instantiated only through their wrappers.

Data path
---------

The stages of the data path, in core cycles, are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F0
     - input registers beside the west pins, with the `gate_time` stamp
   * - F1
     - header check (CRC-8) of each marked lane, field decode, FIFO write
   * - F2
     - deskew FIFO read at the channel's active delay, output register
   * - M0
     - envelope tracking on both channels, byte masks, LLID tags; each header asks for a context operation
   * - M1 to M3
     - payload delay while the context read completes; byte compaction of bonded cycles in M3
   * - X0
     - CRC state update in one cycle; envelope close and lane-0 write-back
   * - X1, X2
     - record assembly with the grant verdicts; request to the record queue in X2

The deskew FIFO holds `DESKEW_DEPTH` words per channel (8 in this build, chosen at the first synthesis as the size section explains). The delay runs from 0 to `DESKEW_DEPTH`. Delay 0 bypasses the FIFO, and the largest delay reads the entry that is written in the same cycle, before the write.

Merge and compaction
~~~~~~~~~~~~~~~~~~~~

In a cycle, each channel carries payload bytes of at most one envelope, and those bytes form one contiguous range of its word that starts at byte 0 or byte 8. M0 turns each word into a byte mask and an LLID tag. When both channels carry bytes of the same LLID in one cycle, and no frame end or other restart of that LLID lies between the two parts in merged order, M3 shifts channel 1's bytes down to follow channel 0's, which gives one stream slot of up to 32 bytes. For example, a truncated close with FE on channel 1 ahead of channel 1's bytes restarts the LLID after channel 0's part, so the two parts go to separate slots. Otherwise each channel has its own slot of up to 16 bytes. Slot A is channel 0's (or the bonded one) and slot B channel 1's.

FCS engine
~~~~~~~~~~

The FCS engine updates each slot's CRC state over up to 32 bytes in one cycle (X0). The bytes are right-aligned into a block of 36 bytes with zeros ahead of them, and the start state is placed in the four bytes just ahead of the first data byte. The CRC of that block from a zero state is then the CRC of the data from the start state, so one XOR tree serves every length. Zeros processed from a zero state leave it at zero, so the leading zeros have no effect.

This only works with the start state taken back over four zero bytes first. We keep every CRC state in that unwound form, in the engine's registers, in the write buffer and in lane 0 of the context memory, and fold the unwinding into the rows of the XOR trees, so the one-cycle loop has no extra matrix. The start value 0xFFFFFFFF is held as 0x9226F562, and the residue 0xDEBB20E3 becomes 0xFFFFFFFF. X1 compares the slot results with it, off the X0 path.

The start state of a slot is the newest state of its LLID. It comes from the first of these sources that holds the LLID.

1. A restart earlier in the same cycle (a frame end on channel 0, or a truncated or discarded close with FE), which gives 0xFFFFFFFF.
2. The newest state made for the LLID in the previous cycle: a slot's result, or a restart that followed it. Where both slots held the LLID, slot B's result is the newer.
3. The running state of an open envelope of the same LLID, on either channel.
4. A lane-0 write of the same LLID that is still in the lane-0 write buffer.
5. The lane-0 data of the envelope's own context operation.

We do not choose among these in X0. Every register that holds a CRC state for an LLID takes each newer state of that LLID as X0 makes it: the operations in C0 to C3, the pending start state of each channel (the lane 0 of its latest operation once that has left C3), and each channel's running state. The second source is then already in whichever register the slot reads, and an operation that read lane 0 before an earlier envelope of its LLID wrote it back gets the written state as well, however long its envelope waits for its first payload word. Once an envelope's bytes have begun, the slot reads its channel's running state. For the first bytes it reads the envelope's own operation, in C2 or C3, or the pending state. M3 takes that register's next value, or 0xFFFFFFFF for a restart earlier in the cycle, and registers it, so X0 starts straight from a register. The one exception is an operation in C1 during M3, which happens only when its header waited a cycle and the first EQ follows the header in lane 1 of the same word. Its context read reaches C2's lane-0 register only at the end of that cycle, so X0 takes a copy of that register itself.

A restart writes nothing to lane 0. Two one-word frames of LLIDs in one bank can end in every cycle, one per channel, while port 0 takes one write per bank per cycle, so restarts written back would soon fill any write buffer. Instead each LLID has a restart flag beside the FCS engine. A restart sets the flag and drops a queued write of the LLID, and the flag is cleared when the write buffer drains a later state of the LLID into the macro. A restart in the same cycle wins over the drain. An operation reads the flag of its LLID in C0 and takes 0x9226F562 in place of the lane-0 read when the flag is set.

A close that leaves any other state writes it back through a lane-0 write buffer of four entries, which drains one write per bank per cycle through port 0 of the lane-0 macros. An entry enters at the end of its close cycle, drives port 0 in a later cycle and lands at the falling edge after that. It stays in the buffer, as a forwarding source, through the cycle in which it drives port 0, and a new write of the same LLID replaces a queued one. The entry takes its place and LLID in the close cycle, but its state only in the next cycle, from the X1 copies of the slot results and running states. In that cycle the state is bypassed to port 0 and to lookups. This keeps the buffer's muxes off the end of the XOR trees. The buffer takes up to four writes in a cycle and never refuses one, because closes come four to a cycle only in short bursts.

The skip flags of the frame check are also kept in 512 flip-flops beside the engine, outside the context memory, since every bit of a context is taken. The core reset sets them all. The events of a cycle update the flags in merged order, and a discarded envelope's bytes set the flag of their LLID where they pass, ahead of the envelope's own close. A complete close with FE sees its flag as the earlier events of the cycle left it. The flags are read one cycle ahead, for M2's LLIDs, and M3 applies the updates made in M2's cycle and in its own. This keeps the 512-way select out of M3.

What a cycle's closes do (which state each one writes back, which restart flags are set and how the skip flags change) depends on the envelopes alone and not on the CRC results. M3 works it out a cycle early, and X0 acts on registered values.

Each header operation carries a 2-bit sequence tag, counted per channel, and the merge gives the same tag to the envelope. M3 finds the operation of an envelope's first bytes in C1 or C2 by this tag. C3 leaves the header stamp and the grant verdicts in a table of four entries per channel, at the tag, and X2 reads them when it sends the record request. Four entries are enough. An envelope closes at the latest in the M0 cycle of the next header on its channel, and its X2 comes six cycles later. By then the table has taken at most the operations of headers from that cycle and the next, which hold the two following tags. X2 sends the requests of a cycle in close order, and counts `FRAMES_GOOD`, `FRAMES_BAD` and `TRUNCATED` on them.

Context pipeline
----------------

The context memory holds 512 contexts of 128 bits in eight macros, as four 32-bit lanes by two banks. The bank is LLID[8] and the row is LLID[7:0]. Reads use port 1 and writes port 0.

.. list-table:: Context fields
   :header-rows: 1

   * - Lane
     - Bits
     - Field
   * - 0
     - 31:0
     - CRC state
   * - 1
     - 23:0
     - byte count
   * - 1
     - 31:24
     - last time, bits 7:0
   * - 2
     - 15:0
     - last time, bits 23:8
   * - 2
     - 31:16
     - grant start, bits 15:0
   * - 3
     - 14:0
     - grant start, bits 30:16
   * - 3
     - 30:15
     - grant length
   * - 3
     - 31
     - grant valid

The pipeline runs one operation per cycle, in order.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I
     - issue: the slot goes to a grant, a header or an inspection, and the address register is loaded
   * - C0
     - lookup: the registered address goes to port 1 of both banks, lane-0 states that the read may miss are captured, and the restart flag is read
   * - C1
     - read: data comes after the falling edge, passes the bank mux, and is registered at the next rising edge with the newest lane 0
   * - C2
     - forwarding: the newest lanes 1 to 3 for the LLID are taken from C3, C4 and the two write-history registers
   * - C3
     - modify: byte count, last time, grant verdicts, grant replacement, and the header's stamp and verdicts to the tag table
   * - C4
     - write: lanes 1 to 3 through port 0

A C4 write is latched at the end of C4 and lands in the following cycle, so it is visible to a lookup five cycles after its own lookup. A lookup one to four cycles later takes the value by forwarding. At spacings of one and two the source is C3 or C4. At three and four the operation has left C4, and at four the read even meets the write on the same row, so the last two writes are kept in two write-history registers (index and lanes 1 to 3) for C2 to compare, newest first. An operation of the same LLID one cycle later thus sees the update. From its lookup to the cycle in which the next lookup of the same LLID sees its result, the loop is five cycles, as the frozen plan fixes.

Lane 0 is written only by the FCS engine, at an envelope's close, through the lane-0 macros' port 0, which the C4 write never uses. A header operation reads lane 0 as well and carries the CRC state to C3, where it becomes its channel's pending start state. The read can miss a state that has not reached the macro yet, so the operation in C0 captures, newest first, a state that X0 makes for its LLID in that cycle, the running state of an open envelope of the LLID, and the newest entry of the LLID in the lane-0 write buffer. It also reads the restart flag of its LLID in C0. A restart or a drain at the end of C0 would change the flag too late for that read, but either one is in the capture already. C2 registers the newest of a state that X0 makes in C1, the C0 capture, the restart value and the read. From then on the operation takes each newer state as X0 makes it.

The capture from the write buffer is needed because an entry can wait behind another write of its bank. For example, envelope A of LLID 5 closes in X0 in cycle t while a second write of bank 0 is queued ahead of it. A's write drives port 0 in t + 2, and an operation of LLID 5 that is in C0 in t + 2 reads the row at the same falling edge as the write lands, so its read data is undefined. It takes A's state from the buffer instead, in C0.

A header reaches M0 in cycle m and its operation is issued in m or m + 1, which gives C3 in m + 4 or m + 5. The header's payload reaches X0 in m + 4 at the earliest, when the context's lane-0 data is in C2 or C3. The grant verdicts join the record in X2 from the tag table. The issue rules, the grant queue and the order against envelopes are given in the interface document.

Sweep
~~~~~

After a core reset, the context pipeline writes every row of all eight macros through port 0 in 256 cycles, with lane 0 at 0x9226F562 (0xFFFFFFFF in the unwound form) and lanes 1 to 3 at zero. No operation issues during the sweep.

Grant queue
-----------

Grants enter at the notch through the input register G0 and two pipeline stages, G1 and G2, and then wait in a queue of `DESKEW_DEPTH` + 4 = 12 entries beside the context pipeline. Each entry holds the LLID, start, length and the low eight bits of the arrival cycle, and an aged flag. The eight bits wrap, and a grant can wait for the whole 256-cycle sweep or behind a header in every slot, so an entry that reaches an age of 64 cycles sets its flag. A header searches in M0, at most 3 + `DESKEW_DEPTH` = 11 cycles after its own arrival, so a flagged entry counts as arrived before every searching header and as released, and its stamp is no longer compared. An unflagged entry is at most 64 cycles old, so the search's test on the 8-bit difference (below 128 means no later than the header) stays exact. The queue's head leaves when the issue stage gives it the slot. Each channel's header in M0 searches the queue for the newest entry of its LLID that arrived no later than the header. The result is registered and carried with the operation to C3. A search in M0 gives the same answer as one in the issue cycle, because the only entry that can leave between the two is the head, whose operation the header then sees by forwarding.

Record writer
-------------

Record requests wait in a two-entry queue ahead of the writer, which writes one record per cycle into the record buffer. The buffer holds 256 records in two macros, the first word of each record in one and the second in the other, at the same row. It is read through port 1 into a two-entry skid buffer that drives the record stream. `rec_ready` drives the output register's hold enable directly, since a registered copy alone would repeat or lose a word.

Every macro takes `core_clk` on both of its clock pins, ungated. Read data leaves a macro after the falling edge and is registered at once, so the bank mux, its wires and the dout buffers share the half cycle. A read and a write of the same row in one cycle leave the read data undefined, and forwarding always covers that case.

Registers and counters
----------------------

The AHB-Lite slave (`uta_regs`) runs on `fabric_clk` and answers `ID` and `DOMAIN` itself. Every other access goes through the handshake to the core-domain register file, which holds `CTRL`, `IRQ_ENABLE`, `IRQ_STATUS`, the `CTX_*` registers and the read port of the thirteen 32-bit counters (`uta_counters`). An inspection raises a request to the context pipeline and acknowledges the AHB access once the result is held.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Channel front end (x2)
     - `uta_frontend`
     - input registers, header check, deskew FIFO, delay and enable requests
   * - Bonding merge
     - `uta_merge`
     - envelope tracking, LLID tags, byte masks, payload delay, compaction
   * - FCS engine
     - `uta_fcs`
     - CRC-32 over the merged stream, two slots, start-state select, lane-0 write buffer, skip flags, closes
   * - Context pipeline
     - `uta_context`
     - issue, five-stage read-modify-write over 512 contexts, forwarding, sweep, inspection
   * - Grant checker
     - `uta_grant`
     - GATE input stages, grant queue, release, search
   * - Record writer
     - `uta_record`
     - record queue, record buffer, output skid
   * - Registers
     - `uta_regs`
     - AHB-Lite slave, handshake, register file, interrupt
   * - Counters
     - `uta_counters`
     - thirteen event counters
   * - Wrappers
     - `uta_sram_256x32`, `uta_clock_gate`, `uta_sync`, `uta_reset_sync`
     - the SRAM macro, the scan clock gate, the two-stage synchronizer, the reset synchronizer

Floorplan
---------

The block is an L: a bounding box with a notch at its northeast corner, a quarter of the box, which the GATE parser fills. The notch has no rows, no power straps and a routing blockage on every layer. The rows beside it stop three sites (1.38 um) short of its west edge, which lies off the met1 track grid, so that no pin needs a via on the last track before the blockage. Utilization is counted as the sign-off command counts it, cells, taps and macros over the core, taken over the L alone.

The L's area comes from the netlist after scan replacement, at 45% utilization. Taps fill a fixed share of every row, one 0.46 um tap for each 28 um, which is 1.6%. So the L's area is (cells + macros x (1 - 0.016)) / (0.45 - 0.016). The width is set by the macros: a 40 um margin, the west column of macros, the south row of four macros with 60 um channels, and a 300 um strip east of the row for the record writer, the AHB slave and the south pins. The height then gives the L its area, and the notch takes half the width and half the height.

The outline was frozen with the RTL at the figures that this derivation gave for the frozen netlist: a bounding box of 2,980.34 x 2,540.48 um (7.571 mm2) with the notch's southwest corner at (1,489.94, 1,270.24) um. The floorplan script still derives them and writes both to its report, and the flow keeps the frozen ones.

.. list-table:: Floorplan at the first placement
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard-cell area after scan replacement
     - 0.580 mm2
   * - Macro area (ten SRAMs of 479.78 x 397.50 um)
     - 1.907 mm2
   * - L area
     - 5.666 mm2
   * - Bounding box
     - 2,980.3 x 2,535.0 um
   * - Notch
     - 1,490.4 x 1,267.5 um, 25% of the box
   * - Utilization over the L after placement
     - 45.7%

The macros follow the data flow.

- Context lanes 0 and 1 stand in a column along the west side, from the southwest corner up. Each lane's bank 0 is placed R0 and its bank 1 above it MX, so that the two read ports (`dout1`) face each other across a 60 um channel, where the lane's bank mux and C1 register sit.
- Lanes 2 and 3 stand in a row along the south side, east of the column, R0 with their read ports facing north into the logic and their write ports facing a 60 um channel along the south edge. The half-cycle read is the critical one, so it gets the short way, and write data has a full cycle.
- No macro is rotated by 90 degrees, because the supply pins are vertical met4 bars at both ends of each macro, which the horizontal met5 straps must cross.
- The record macros stand above the east end of the row, with their read ports toward the record writer.
- Macros keep 60 um channels between each other and 40 um to the core edge, because every macro has pins on all four sides. A macro's top edge lies 0.8 um above a multiple of 6.9 um.
- Each macro has a hard placement halo of half a channel on every side, except the sides that face a read channel of the west column. Next to the macro the halo leaves a pin band with rows, 9.5 um deep along the north and south edges and 16 um wide along the west and east edges (a row piece needs 14 um for its tap). Before global placement, every SRAM input that is not a clock or a tied pin gets a `buf_4` in the band at its pin, and every `dout1` pin a `buf_8`. So the write nets end at a cell that can take a diode, and each read output drives only a few microns of wire. The cells are fixed during global placement and legalized with the rest afterwards.

The channel pins take the west edge above the context column, and the front ends sit beside them. The GATE pins take the notch's south edge and `gate_time` its west edge. The south edge east of the context row takes the record stream, AHB-Lite, interrupt, clock, reset and scan pins. Signal pins are on met2 and met3. The floorplan script places macros and pins by query and derives every position from the outline and the macros' LEF sizes.

Signals route on met1 to met4. The power grid has met1 rails, met4 straps and met5 straps, with met5 straps across the macros joining their met4 supply pins. The block's supply pins are the met5 strap ends on the west and east edges, so the IR check sees the drop along the straps. Each macro is taken at 4 mW for IR.

A few pairs of kit cells break the NPC spacing rule (npc.2) when they abut, for example an `o21ai_0` followed by an `and2_0`. The flow lists those pairs from the kit's layouts and, after each legalization from the clock tree on, moves one cell of every such pair a site aside.

Clock trees
-----------

Each clock gets a tree of our own. Every flop hangs on one leaf cell, either a clone of its clock gate (`sdlclkp_4`) or a `clkbuf_8` for ungated flops. A leaf net takes at most 16 pins and 40 fF of pin and wire capacitance, with the wire counted along its pins in placement order. That keeps the clock-pin slew under its 150 ps limit at the typical corner, which an `sdlclkp_4` reaches at about 48 fF. Each SRAM clock pin gets a `clkbuf_16` of its own, which stands in the pin band or beyond the halo. Above the leaves sits a binary H-tree of `clkbuf_16` cells over the leaves' bounding box, halving its longer side at each level until about 24 leaves remain on a tap, and each tap drives up to eight leaves, within 150 fF, through a `clkbuf_8`. That gives `core_clk` seven levels. With 12 leaves on a tap the tree had eight levels and 0.2 ns more insertion delay, and with 48 (six levels) setup slack after the tree did not improve further. Every register therefore sees the same number of cells from the clock pin. The port's own `clkbuf_16` sits just inside the south edge and drives the long way to the root of the tree.

The stock tree builder put the clock gates on a tree of their own and padded the register tree to match, which gave 4 to 6 ns of skew on this die, so it is not used.

Port budgets count from the mean clock arrival over all registers of a clock, so registers on port paths should arrive within 500 ps of that mean. After the tree, the flops at the inner end of each channel, GATE, record, AHB and scan port path are timed (the first and last flop of each chain, since the scan ports have functional budgets), and a leaf net whose port flops arrive more than 200 ps ahead of the mean gets a `clkbuf_4` ahead of them. The window is narrower than the limit because the routed tree moves arrivals by up to 0.3 ns from the placement estimate. Clock gates whose enable comes from a port (the F0 gates and the record output gates) are left alone, because delaying them delays their flops too.

Timing budgets
--------------

All budgets are at ss, 1.60 V, 100 C, with 5% on-chip variation on cells and nets and a further 10% on the SRAMs, whose only view is typical.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
   * - Channel input (5.1 ns outside)
     - 12.8 - 5.1 - 0.4 = 7.3 ns to the F0 registers beside the west pins
   * - GATE input (4.5 ns outside)
     - 7.9 ns to G0 at the notch
   * - Record output (7.0 ns outside)
     - 5.4 ns from the output register to the pin; `rec_ready` has 5.4 ns to the hold enable
   * - AHB-Lite (10 ns each way)
     - 9.4 ns inside the 20 ns period; outputs come from registers
   * - Context read
     - 12.8 / 2 - 0.4 - the macro's clock-to-output with its 10% derate, about 5.3 ns for the dout buffers, bank mux and wires
   * - Context loop
     - five stages of one cycle; the forwarding select in C2 and the modify in C3 are the critical arc
   * - FCS update
     - one cycle from the X0 start register through the 288-bit XOR trees
   * - Clock-domain crossings and reset inputs
     - 12.8 ns, bounded by set_max_delay

Size
----

The cell counts below come from the flow's synthesis of commit 46ea46d with `DESKEW_DEPTH` at 8 (run synth-d8 of the run table). Yosys maps the RTL onto sky130_fd_sc_hd at the ss corner, before scan replacement and placement. Each unit's count includes its clock gates, and the ten macros are not counted. The netlist holds 12,004 flip-flops and 134 clock gates, and the flat count is 48,287 cells.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Channel front ends (two)
     - 6,608
   * - Bonding merge
     - 5,926
   * - FCS engine, with the CRC slots, lane-0 write buffer and flags
     - 22,696
   * - Context pipeline
     - 5,334
   * - Grant checker
     - 4,366
   * - Record writer
     - 1,314
   * - Counters
     - 2,161
   * - Registers
     - 642
   * - Top level and reset synchronizers
     - 50
   * - Total
     - 49,097

The FCS engine is the largest unit. 10,637 of its cells are the skip and restart flags, 1,024 flip-flops that four closes can write in one cycle, and 5,459 are the two XOR trees. The design stays above the planned 36,000 cells even at the smallest accepted depth, so the deskew FIFO is built with 8 words (102.4 ns of skew), and the planned size of the block is corrected to about 49,000 cells. Each word of depth costs about 680 cells over the two front ends.

Test
----

Full scan with eight chains: seven on `core_clk` and one on `fabric_clk`, balanced by flop count and stitched by placement, with no chain crossing domains and none ending on a synchronizer's first stage. Clock gates are `sky130_fd_sc_hd__sdlclkp` cells with their test enable on `scan_en`, on every register bank with a load enable. The scan ports stand in the RTL, with `scan_out` tied low until the flow stitches the chains.
