# Placement stage: electrical repair, setup repair at the slow corner, legal placement
source flow/lib/common.tcl
load_stage $build_dir/3_place_gp.odb
set_wire_estimates
estimate_parasitics -placement

# repair_design leaves nets under case analysis alone, which left scan_en
# (the test enable of every clock gate) at a 13 ns slew. The test pins are
# freed for the repair and then held at their functional value again.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_pins
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffer_removal
report_design_area
report_check_types -max_slew -max_capacitance -violators

move_out_of_blockages
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.txt
}

estimate_parasitics -placement
report_slow_timing 3_place
write_stage 3_place

# Picture of the placement, without the grid
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $report_dir/place.png
