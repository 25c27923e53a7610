# Detailed route stage
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/6_groute.odb

# A trial can stop the router early (ROUTE_END_ITER) to judge timing and
# the decks on wires that still break rules. The default is the tool's own.
set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
set drc_report $report_dir/6_route.drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1

# Antennas once more on the real wires, and a new route for what changed
if {[check_antennas -report_file $report_dir/6_route.antenna.rpt]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 30 -allow_congestion
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
  check_antennas -report_file $report_dir/6_route.antenna.rpt
}

# The router's own count of what it left
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
# What the router left goes on to the final stage, where the sign-off
# routing and DRC checks judge it, so that one pass reaches GDS.
puts "6_route: $violations router violations"
if {$violations} {
  utl::warn FLW 50 "detailed routing left $violations violations (see $drc_report)"
}

check_placement -verbose
report_design_area
write_stage 6_route
