# uta scan shift mode: both clocks from the tester at 25 MHz

# core_clk
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]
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

# Shift: every scan flop takes its scan input, every clock gate is open and
# each synchronized reset follows its pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.01 [all_outputs]

# The SRAM Liberty limits address and mask pins to 0.04 ns, which no cell
# meets. Those pins are held to this design limit instead.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl

# Scan chains 0 to 6 shift on core_clk and chain 7 on fabric_clk. The tester
# drives and strobes them a quarter of the period from the edge.
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_in
set_input_delay {*}$core_outside -min 0.0 $core_scan_in
set_output_delay {*}$core_outside -max 10.0 $core_scan_out
set_output_delay {*}$core_outside -min 0.0 $core_scan_out
set_input_delay {*}$fabric_outside -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric_outside -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports {scan_out[7]}]

# Functional ports get the same budgets, because the flops' scan enables
# stay open until the chains are stitched and their data paths stay live.
set core_inputs [get_ports {ch0_* ch1_* gate_* rec_ready}]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set core_outputs [get_ports {rec_data* rec_valid rec_last}]
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set_input_delay {*}$fabric_outside -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {hreadyout hresp hrdata* irq}]
set_output_delay {*}$fabric_outside -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# Resets are asserted asynchronously, and in test mode each one reaches its
# domain's registers directly, so the pins get a bound and no removal check.
set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
set_max_delay 12.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The functional crossings stay in the netlist, bounded as in func.
set fabric_to_core [get_cells {u_regs.u_ahb.request*}]
set_max_delay 12.8 -ignore_clock_latency -from $fabric_to_core -to [get_clocks core_clk]
set_false_path -hold -from $fabric_to_core -to [get_clocks core_clk]
set core_to_fabric [get_cells {u_regs.u_file.acknowledge* u_regs.u_file.read_data* u_regs.u_file.in_reset* u_regs.u_file.irq_level*}]
set_max_delay 12.8 -ignore_clock_latency -from $core_to_fabric -to [get_clocks fabric_clk]
set_false_path -hold -from $core_to_fabric -to [get_clocks fabric_clk]
