# ECO stage: the block's first ECO round, on the routed database and its extracted wires
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/6_route.odb

set eco_input 6_route
set eco_name 6_eco
set stage_log $build_dir/logs/6_eco.log
source flow/$::env(BLOCK)/eco.tcl

check_placement -verbose
report_design_area
write_stage 6_eco
