# uta functional mode

# core_clk
create_clock -name core_clk -period 12.8 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.6 [get_clocks fabric_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own arcs take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Test pins are tied off in functional use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Channel streams, from the front ends beside the west edge
set core_outside [at_mean_arrival core_clk]
set channel_inputs [get_ports {ch0_* ch1_*}]
set_input_delay {*}$core_outside -max 5.1 $channel_inputs
set_input_delay {*}$core_outside -min 0.0 $channel_inputs

# GATE grants and time, from the parser in the notch
set gate_inputs [get_ports gate_*]
set_input_delay {*}$core_outside -max 4.5 $gate_inputs
set_input_delay {*}$core_outside -min 0.0 $gate_inputs

# Record stream to the DMA engine
set record_outputs [get_ports {rec_data* rec_valid rec_last}]
set_output_delay {*}$core_outside -max 7.0 $record_outputs
set_output_delay {*}$core_outside -min 0.0 $record_outputs
set_input_delay {*}$core_outside -max 7.0 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]

# AHB-Lite slave and interrupt
set fabric_outside [at_mean_arrival fabric_clk]
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs
set ahb_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$fabric_outside -max 10.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

# Scan ports. In functional use scan_in reaches only scan inputs that
# scan_en deselects, and scan_out follows the last flop of its chain, so they
# keep a quarter of their chain's clock period, as in shift. Chains 0 to 6
# are on core_clk and chain 7 on fabric_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 3.2 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 3.2 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 5.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 5.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Resets are asserted asynchronously and released through synchronizers, so
# the pins get a bound in place of a clocked budget and no removal check.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 12.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The domains meet only at the register handshake. The request passes a
# two-stage synchronizer, and the address, write flag and write data it
# qualifies are held until the acknowledge returns. These paths are bounded
# to one core period and carry no hold check.
set fabric_to_core [get_cells {u_regs.u_ahb.request*}]
set_max_delay 12.8 -ignore_clock_latency -from $fabric_to_core -to [get_clocks core_clk]
set_false_path -hold -from $fabric_to_core -to [get_clocks core_clk]

# The acknowledge, the core's reset state and the interrupt level pass
# synchronizers on the way back, and the read data is held with the
# acknowledge. They are bounded the same way.
set core_to_fabric [get_cells {u_regs.u_file.acknowledge* u_regs.u_file.read_data* u_regs.u_file.in_reset* u_regs.u_file.irq_level*}]
set_max_delay 12.8 -ignore_clock_latency -from $core_to_fabric -to [get_clocks fabric_clk]
set_false_path -hold -from $core_to_fabric -to [get_clocks fabric_clk]
