# Global placement stage
source flow/lib/common.tcl
load_stage $build_dir/2_pdn.odb
set_wire_estimates

# A buffer at every switching port, and tie cells near their loads
buffer_ports -inputs -outputs
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

global_placement -timing_driven -density $place_density

# Cells that the floorplan fixed at macro pins may be resized from here on,
# so the legalizer takes them as well.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sram_pin_buffer_* [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}

# Legal from here on, so that the early sign-off run can judge taps. A tie
# cell beside some cells breaks the well rule npc.2, so it keeps a site free
# on each side.
move_out_of_blockages
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_constraints
report_slow_timing 3_place_gp
write_stage 3_place_gp
