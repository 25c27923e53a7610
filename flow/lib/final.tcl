# Final stage: ECO edits, fill, supplies, the final database and DEF, a picture and extracted timing
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/6_eco2.odb

# Last ECO round, on the second round's extracted wires
set eco_input 6_eco2
set eco_name 6_eco_last
set eco_last_round 1
set stage_log $build_dir/logs/6_final.log
source flow/$::env(BLOCK)/eco.tcl

# Markers that a round reports can be kept from a stopped route of its
# session (see the ECO script). When this round had nothing to route, the
# router checks the wires once here, in a fresh session, and repairs what
# is real.
if {![info exists rerouted_nets] && [router_markers $report_dir/6_eco2.drc.rpt]} {
  route_details $report_dir/6_eco_check.drc.rpt
}

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.txt
}
report_design_area

# Database and DEF go first, since extraction drops the router's patches.
write_stage 6_final
write_def $build_dir/6_final.def

set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/final.png

# Timing on extracted parasitics, each corner with the kit's RC rules
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
foreach {corner rules} {slow max fast min typical nom} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/6_final_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final_$corner.spef
}
report_slow_timing 6_final
report_corners 6_final
report_wire_length -summary > $report_dir/6_final.wire_length.txt
