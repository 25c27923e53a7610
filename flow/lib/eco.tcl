# ECO stage: one ECO round on a routed database and its extracted wires
source flow/lib/backend.tcl
set ::clock_tree_built 1
set eco_input $::env(ECO_INPUT)
set eco_name $::env(ECO_OUTPUT)
load_backend_stage $build_dir/$eco_input.odb

set eco_last_round 0
set stage_log $build_dir/logs/$eco_name.log
source flow/$::env(BLOCK)/eco.tcl

check_placement -verbose
report_design_area
write_stage $eco_name
