# uta: clock tree and scan chain settings

# Chains by clock, in port order: scan_in[0] to scan_in[6] on core_clk,
# scan_in[7] on fabric_clk
set scan_chain_clocks {core_clk core_clk core_clk core_clk core_clk core_clk core_clk fabric_clk}
set scan_buffer sky130_fd_sc_hd__buf_2

# Tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_sink_cluster_size 20
set clock_sink_cluster_diameter 60
set clock_buffer_distance 100

# Timing repair after the tree. The hold margin covers the gap between the
# placement estimate and the extracted fast corner.
set setup_margin 0.05
set hold_margin 0.05
