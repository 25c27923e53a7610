Integration notes
=================

The analyzer is one flat block, `uta`, on sky130hd. Its outline is an L, a bounding box of 2,980 x 2,540 um (run place-064f207) with a notch of a quarter of the box at the northeast corner, where the GATE parser is placed. The block has no rows, cells, straps or wires in the notch, and its abstract leaves the notch free, so the parser's own layout can fill it. The channel inputs enter on the west edge above the context memories, next to the front ends' PCS and FEC. The record stream, AHB-Lite, the interrupt, clocks, resets and scan enter on the south edge east of the context memory row.

Hand-off views
--------------

The views are written from the final routed database. `make final` builds the database and the GDS, and `make views` writes everything under `build/uta/handoff/`.

.. list-table::
   :header-rows: 1

   * - View
     - Path
   * - GDS, with fill and the SRAMs' layouts
     - `build/uta/6_final.gds`
   * - Routed database
     - `build/uta/6_final.odb`
   * - Abstract (LEF) with the L outline, pins and obstructions
     - `build/uta/handoff/uta.lef`
   * - Liberty model, ss 1.60 V 100 C
     - `build/uta/handoff/uta_ss_100C_1v60.lib`
   * - Liberty model, ff 1.95 V -40 C
     - `build/uta/handoff/uta_ff_n40C_1v95.lib`
   * - Netlist
     - `build/uta/handoff/uta.v`
   * - Netlist with supply pins
     - `build/uta/handoff/uta_power.v`
   * - SPEF, slow corner (maximum RC)
     - `build/uta/handoff/uta_slow.spef`
   * - SPEF, fast corner (minimum RC)
     - `build/uta/handoff/uta_fast.spef`
   * - SDC, functional mode
     - `build/uta/handoff/uta_func.sdc`
   * - SDC, scan shift
     - `build/uta/handoff/uta_shift.sdc`

The Liberty models are timing models of the functional mode, extracted with the block's SPEF and timed without the ports' driving cell, so the chip's own drivers replace it. The netlist `uta.v` leaves out taps and fill, which have no logic.

Pins and port budgets
---------------------

Every port is timed from the mean clock arrival at the block's registers (see Clock insertion delay and skew) and constrained with a `sky130_fd_sc_hd__buf_2` driver and a 10 fF load. The budgets below are the time that the chip may spend outside the block, with a minimum of 0 ns on every port. Signal pins are on met3 on the west edge and the notch's west edge, and on met2 on the south edge and the notch's south edge. The GATE pins lie 0.5 um inside the L, against the notch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Outside the block (func)
   * - `ch0_*`, `ch1_*`
     - west, above the context column
     - core_clk
     - 5.1 ns input delay
   * - `gate_valid`, `gate_llid`, `gate_start`, `gate_length`
     - notch, south edge
     - core_clk
     - 4.5 ns input delay
   * - `gate_time`
     - notch, west edge
     - core_clk
     - 4.5 ns input delay
   * - `rec_data`, `rec_valid`, `rec_last`
     - south
     - core_clk
     - 7.0 ns output delay
   * - `rec_ready`
     - south
     - core_clk
     - 7.0 ns input delay. The port drives the output register's hold enable without a register, as valid/ready requires.
   * - `hsel`, `haddr`, `htrans`, `hwrite`, `hsize`, `hwdata`, `hready`
     - south
     - fabric_clk
     - 10 ns input delay
   * - `hreadyout`, `hresp`, `hrdata`, `irq`
     - south
     - fabric_clk
     - 10 ns output delay, all from registers
   * - `scan_in[6:0]`, `scan_out[6:0]`
     - south
     - core_clk
     - 3.2 ns each way
   * - `scan_in[7]`, `scan_out[7]`
     - south
     - fabric_clk
     - 5.0 ns each way
   * - `core_clk`, `fabric_clk`, `core_rst_n`, `fabric_rst_n`, `scan_en`, `test_mode`
     - south
     -
     - see Clocks and Resets

In scan shift both clocks run at 40 ns, and every signal port, the scan ports included, has 10 ns outside the block each way. In functional use `scan_en` and `test_mode` must be held at 0.

Clocks
------

`core_clk` (12.8 ns) and `fabric_clk` (20 ns) are asynchronous to each other. `fabric_clk` may stop while `fabric_rst_n` is held low, and the core domain runs on meanwhile. In scan shift the tester drives both clock ports at 40 ns. Each clock has its own tree inside the block, which starts at a `clkbuf_16` just inside the south edge.

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the mean arrival over all registers of a clock, so the chip's tree should treat that mean as the block's insertion delay. The figures come from `make clock-report` on the final database, with extracted parasitics.

.. list-table:: Rising-edge arrivals at the register clock pins, func mode, without OCV derates (run final-bd9f474)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Earliest and latest register
     - Skew
     - SRAM clock pins
   * - core_clk
     - ss_100C_1v60
     - 5.169 ns
     - 4.283 and 5.718 ns
     - 1.435 ns
     - 4.144 to 5.116 ns
   * - core_clk
     - ff_n40C_1v95
     - 1.917 ns
     - 1.602 and 2.127 ns
     - 0.524 ns
     - 1.564 to 1.920 ns
   * - fabric_clk
     - ss_100C_1v60
     - 1.837 ns
     - 1.674 and 2.033 ns
     - 0.359 ns
     - none
   * - fabric_clk
     - ff_n40C_1v95
     - 0.674 ns
     - 0.632 and 0.732 ns
     - 0.101 ns
     - none

Every port register of both clocks lies within 0.451 ns of its clock's mean arrival at ss (sign-off clocks check, run whole-6c0b19c), inside the 500 ps that the port budgets allow.

Resets and the sweep
--------------------

Each reset is active low, asserted asynchronously and released inside the block through a two-stage synchronizer, so the chip may drive either reset from any domain. The release takes two rising edges of the domain's clock, so that clock must run. With `test_mode` at 1 the synchronized resets follow their pins directly, so the tester controls them in scan. The constraints bound the paths from both reset pins by 12.8 ns and check no removal at the pins.

After a core reset the block sweeps its context memory for the 256 core cycles that begin at the releasing edge, and `core_clk` must keep running for it. No context operation starts during the sweep. Envelopes that arrive in that time are counted on `DROP_SWEEP` and yield no record, and grants wait in the grant queue, where those beyond its 12 entries are lost on `GRANT_OVERFLOW`. `STATUS` bit 20 shows the sweep and `IRQ_STATUS` bit 16 is set when it ends. Software should wait for either before it relies on records.

A core reset also clears `CTRL` to both channels enabled at delay 0, the counters and `IRQ_ENABLE`, so software must program the deskew delays and interrupts again after every core reset. The reset sets every skip flag, so the first frame end of each LLID afterwards reports no FCS verdict. It also clears the record buffer and the output register, and it can fall between the two words of a record, so the DMA engine should drop an unfinished record when the analyzer's core reset asserts. During a core reset `ID` and `DOMAIN` are served and every other register access ends with an ERROR response. `DOMAIN` bit 0 shows the core reset to software.

A fabric reset clears only the AHB slave, the fabric half of the register handshake and the `irq` output. Traffic, records and counters run on unchanged. An AHB transfer whose address phase falls while `fabric_rst_n` is low, or in the two `fabric_clk` cycles after it rises, gets an OKAY response without a wait state and has no effect, so a master must not address the analyzer then. A master released by the same reset must therefore wait three fabric cycles before its first access. The third cycle covers a synchronizer that releases one edge late because `fabric_rst_n` rose close to a clock edge.

The time base
-------------

The GATE parser must drive `gate_time` with its own count of core cycles, the same count in which it gives grant start times. The analyzer stamps every word with it and takes burst times from it alone, so grants and burst times agree across a reset of the analyzer alone. Its own cycle count orders grants against envelopes and is never compared with `gate_time`.

Power
-----

The block has one supply, `VPWR` and `VGND` at 1.8 V nominal. The SRAMs' `vccd1` and `vssd1` are joined to them inside the block. The supply pins are the ends of the met5 straps, 1.6 um wide with the two nets alternating every 13.8 um, on the west edge and on the east edge, or where a strap stops at the notch. The chip's grid should join the straps there, because the IR analysis feeds them at those ends. Signals use met1 to met4 and met5 carries only the supply straps. The notch holds no metal of the block.

The specification allows a static IR drop of 3% on each rail. The block's worst rail has a static drop of 0.35% (6.2 mV on VPWR, 5.8 mV on VGND) on the workload at 129.8 mW (run whole-6c0b19c), which is 12% of that limit, with each SRAM taken at 4 mW. The figure rests on the typical-only SRAM view and is an estimate. It is measured from the block's own supply pins, and the chip's drop up to them adds to it.

SRAM views
----------

The flow takes the SRAM views from the installed kit (`$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros`) through `scripts/memory_list.py`. `make setup` runs it, and every flow stage depends on what it writes. The script reads each `lef/sky130_sram_*.lef` with the typical Liberty (`lib/NAME_TT_1p8V_25C.lib`) and the GDS (`gds/NAME.gds`) of the same name, and stops with a message if either is missing. It keeps every such shape except `sky130_sram_2kbyte_1rw1r_32x512_8`, the 512x32 of the frozen plan, which the foundry's memory release withdraws for yield. On the installed kit it keeps `sky130_sram_1kbyte_1rw1r_32x256_8`, which the design uses, and `sky130_sram_1kbyte_1rw1r_8x1024_8`, which it does not. The kit's older `sram_1rw1r_32_256_8_sky130` files do not match the pattern and are not read.

The script writes the memory list, `build/uta/memories.tcl`, with the kit's LEF, Liberty and GDS of each shape and the two run views that it makes under `build/uta/views/`. The run LEF (`NAME.lef`) is the kit's LEF with an antenna gate area of 0.06 on every input pin, because the kit's LEF has no antenna data and the router would otherwise leave long nets into a macro unprotected. The run Liberty (`NAME_TT_1p8V_25C.lib`) is the kit's Liberty without its 0.04 ns slew limit on the pins, which no cell of the kit meets across a macro's width. The constraints hold those pins to 1.0 ns instead.

`make signoff` checks the synthesized and final netlists, the final DEF and the final database for the withdrawn 512x32 (`scripts/check_no_withdrawn.py`), and `bash tests/memory_list/run.sh` runs the script on the installed kit and on a kit without the 256x32 views, which the script must refuse.

State at hand-off
-----------------

Release 1.2 (commit 7040a52) is signed off. Its RTL differs from release 1.0 in the grant queue's aged flag, the envelope's end offset and the wait limit on context inspections, and the interface document describes it. The release flow built it from an empty build folder (run final-bd9f474) with the same floorplan, constraints and pins as release 1.0, and `make signoff` ended SIGNOFF PASS with the project's own checks passing (run whole-6c0b19c). The release run on the same build (run release-7040a52) also ended SIGNOFF PASS, its record check comparing every figure with that run. Setup is +0.329 ns at ss and hold +0.019 ns at ff, no pin is over the slew, capacitance or fanout limit at any corner, every port register is within 500 ps of its clock's mean and no clock pin is over 150 ps of slew at tt. DRC ran with the SRAMs as the kit's black boxes and without a density check, and LVS with the SRAMs as black boxes. The status table of the overview (uta: upstream traffic analyzer) gives the figures of each item and the run that made it.

The views are written by `make views` under `build/uta/handoff/`. Release 1.2 has no known erratum. The three errata of release 1.0 (a missed grant after 128 cycles in the queue, a lost overrun flag for envelopes of 16,369 bytes or more, and a `CTX_SELECT` write that could hold the bus for as long as the traffic took every slot) are mended in it, so a chip built from release 1.0's views should move to release 1.2's.
