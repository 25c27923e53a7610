# uta: clock tree and scan chain settings

# Chains by clock, in port order: scan_in[0] to scan_in[6] on core_clk,
# scan_in[7] on fabric_clk
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk fabric_clk}
set scan_buffer sky130_fd_sc_hd__buf_2

# Leaf level: every flop hangs on a clock gate or a leaf buffer, so that
# every register sees one cell between the tree and its clock pin. Gates are
# upsized and cloned to get there. A leaf net takes at most this many pins
# and this much pin and wire capacitance (pF), which keeps the clock-pin
# slew behind an sdlclkp_4 under 150 ps at the typical corner. Groups of 14
# flops within 150 um gave up to 467 ps.
set clock_group_size 16
set clock_leaf_load 0.040
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_leaf_buffer sky130_fd_sc_hd__clkbuf_8
set clock_macro_buffer sky130_fd_sc_hd__clkbuf_16

# Wire capacitance for those budgets (pF per um), taken along the group's
# pins in placement order, which runs somewhat longer than the routed tree
set clock_wire_cap 0.00018

# Trunk: an H-tree over the leaf cells, with about this many leaf cells on
# each tap, and tap buffers driving at most clock_tap_fanout of them within
# clock_tap_load (pF). With 12 the core tree had eight levels and 6.27 ns of
# insertion at ss; 24 gives seven levels, 6.04 ns and 0.07 ns more setup
# slack after the tree, and 48 (six levels) gained no more.
set clock_tap_target 24
set clock_tap_fanout 8
set clock_tap_load 0.150
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_8

# Registers on port paths should arrive within 500 ps of the mean of all
# registers of their clock. Those further than the window ahead of the mean
# get a delay buffer on their leaf net. Clock gates whose enable comes from
# a port stay where they are, since delaying them delays their flops too.
set clock_port_groups {
  core_clk {ch* gate_* rec_*}
  fabric_clk {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq}
}

# The first and last flop of each chain are port registers of its clock too,
# since the scan ports have functional budgets.
foreach clock $scan_chain_clocks chain [lsearch -all $scan_chain_clocks *] {
  dict lappend clock_port_groups $clock "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set clock_port_window 0.2
set clock_port_delay_cell sky130_fd_sc_hd__clkbuf_4

# Timing repair after the tree. The hold margin covers the gap between the
# placement estimate and the extracted fast corner.
set setup_margin 0.05
set hold_margin 0.05
