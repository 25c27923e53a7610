# uta: block settings, read by every stage in Yosys and OpenROAD

set design uta
set build_dir build/uta
set report_dir $build_dir/reports
set sdc constraints/func.sdc

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1

# Memories, from scripts/memory_list.py
source $build_dir/memories.tcl
set sram sky130_sram_1kbyte_1rw1r_32x256_8

# Cells that no step may pick. Enable flops are left out because their scan
# twin (sedfxtp) is about 0.4 ns slower than a mux ahead of sdfxtp, and flops
# with an inverted output because scan replacement would pick their larger
# twins for plain flops.
set dont_use {
  sky130_fd_sc_hd__probe_p_*
  sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__edfxtp_*
  sky130_fd_sc_hd__edfxbp_*
  sky130_fd_sc_hd__sedfxtp_*
  sky130_fd_sc_hd__sedfxbp_*
  sky130_fd_sc_hd__dfxbp_*
  sky130_fd_sc_hd__dfrbp_*
  sky130_fd_sc_hd__dfsbp_*
  sky130_fd_sc_hd__sdfxbp_*
  sky130_fd_sc_hd__sdfrbp_*
  sky130_fd_sc_hd__sdfsbp_*
}

# Synthesis
set wrappers {uta_sram_256x32 uta_clock_gate uta_sync uta_reset_sync}
# ABC maps each unit alone, so a path that crosses units looks short to it.
# At the core period it chose ripple adders on the context issue path from
# the merge's M0 word, which then missed by 6.5 ns. Half the period met it
# at the same area.
set abc_target_ps 6400
set abc_driver sky130_fd_sc_hd__buf_2
set abc_load_ff 10

# Floorplan
set utilization 0.45
set notch_share 0.25
set macro_channel 60
set core_margin 40
set east_strip 300

# Outline, frozen with the RTL: the bounding box of the L and the notch's
# southwest corner (um), as the derivation from 45% utilization gave them
# for the frozen netlist. The floorplan stage still derives them and reports
# both.
set die_width 2980.34
set die_height 2540.48
set frozen_notch_x0 1489.94
set frozen_notch_y0 1270.24
set macro_top_pitch 6.9
set macro_top_offset 0.8
set pin_layer_horizontal met3
set pin_layer_vertical met2
set scan_chains 8

# Power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_width 1.6
set met4_pitch 55.2
set met5_pitch 27.6

# Routing
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_layers {met4 met5}

# Placement. At 0.60 the merge and FCS cones packed so tightly that the
# detailed router stalled on met1 pin access there. Cells take about a fifth
# of the free core, so 0.45 spreads the dense cones and nothing else.
set place_density 0.45
set num_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]
