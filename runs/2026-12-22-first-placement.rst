First placement of the full design
==================================

The first complete pass of the flow through placement, on the RTL of commit 46ea46d (`DESKEW_DEPTH` 8), as CI runs it from an empty build folder (`make ci-flow`), followed by `make place`.

Run
---

Yosys and ABC at ss 1.60 V 100 C with a 6.4 ns ABC target, scan replacement of every flop at the floorplan, the L outline at 45% over the L, macros and pins by query, the power grid, timing-driven global placement, repair_design and repair_timing at the slow corner, and detailed placement. Timing is at ss_100C_1v60 with ideal clocks, the locked uncertainties, 5% derates and 10% on the SRAMs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After global placement
     - After detailed placement
   * - Cells in the netlist (flat, before scan and taps)
     - 48,287
     - 48,287
   * - Utilization over the L (cells, taps, macros)
     - 45.7%
     - 45.9%
   * - L area, bounding box
     - 5.678 mm2, 2,980.3 x 2,540.5 um
     - same
   * - Worst setup slack, core_clk, ss
     - +1.11 ns
     - +1.15 ns
   * - Setup TNS
     - 0
     - 0
   * - Worst hold slack, ss, ideal clocks
     - +0.10 ns
     - +0.10 ns

The placement target was a WNS no worse than -0.64 ns (5% of the period). It is met with 1.15 ns to spare. The floorplan check passed every item (notch, utilization, macro channels and orientation, pin sides, layers, scan settings), and the early sign-off (`signoff run --early` on `3_place_gp.odb`) passed lock, sdc, constrained, exceptions and the tap rule.

The worst path after detailed placement is the half-cycle read of lane 0:

.. code-block:: text

   Startpoint: u_context.u_ram_lane0_bank0.u_macro (falling edge-triggered flip-flop clocked by core_clk)
   Endpoint: u_context.c2_lane0_start[28]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
      6.40    clock core_clk (fall edge)
      6.85 v  u_context.u_ram_lane0_bank0.u_macro/dout1[28] (sky130_sram_1kbyte_1rw1r_32x256_8)
      8.59 v  wire21073/X (sky130_fd_sc_hd__buf_6)          five repeaters from the macro's top edge
      9.60 ^  _34934_/Y (sky130_fd_sc_hd__o2bb2ai_4)        bank mux and C0 capture select
     10.69 v  u_context.c2_lane0_start[28]$_DFF_P_/D
     11.84    data required time (12.80 - 0.40 uncertainty - 0.56 setup)
      1.15    slack (MET)

The SRAM view is typical only, so its clock-to-output here carries the 10% derate and is an estimate. The figures are at ideal clocks, without the tree or wire parasitics from routing.

What it decided
---------------

The earlier trial placements on the working tree had two recurring failures. Detailed placement stopped with DPL-0036 when the east strip was narrower than the record writer and the south pins needed, and the first netlist missed timing at the floorplan by 130 ns only on the unbuffered reset net (fanout 2,836 before repair), which repair_design fixes. The RTL's own worst paths at the trial (X0 start select into the XOR trees, -0.38 ns, and the M3 skip bypass, -0.37 ns) were moved into M3 registers in the second RTL pass, which gave them over 1.3 ns of slack.

After placement the worst setup paths are the half-cycle context reads, from the lane-0 macros through the bank mux into the C2 lane-0 registers, as the plan expects. The clock trees, routing and the extracted timing are not part of this run.
