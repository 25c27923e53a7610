# Detailed route stage
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/6_groute.odb

set drc_report $report_dir/6_route.drc.rpt
route_details $drc_report
repair_routed_antennas $report_dir/6_route.antenna.rpt $drc_report 3

# What the router left goes on to the final stage, where the sign-off
# routing and DRC checks judge it, so that one pass reaches GDS.
set violations [router_markers $drc_report]
puts "6_route: $violations router violations"
if {$violations} {
  utl::warn FLW 50 "detailed routing left $violations violations (see $drc_report)"
}

check_placement -verbose
report_design_area
write_stage 6_route
