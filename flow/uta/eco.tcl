# uta: timing ECO on the routed database, ahead of fill

# A detailed route reworks every marker that the router left. With a few
# hundred in the FCS cone that took hours, so such a database gets no ECO.
# A few dozen (such as the met1 spacing to the notch obstruction) cost
# minutes.
set route_report $report_dir/6_route.drc.rpt
set route_violations [router_markers $route_report]
if {$route_violations > 50} {
  utl::warn FLW 60 "6_eco: skipped, the router left $route_violations violations (see $route_report)"
  return
}

# Extracted parasitics at both corners, from the extraction stage
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
report_corners 6_eco_before

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
  puts "6_eco: nothing to repair"
  return
}

# Cells as they stand, to find what the repair touches
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Slew and load first, since antenna diodes added at global route load
# some nets after their last repair (a nand3_4 at 1.8 ns of slew). Then
# hold, since its buffers cost setup, then setup. The margins are small
# because these are the extracted figures that sign-off sees.
global_route -start_incremental
repair_design_with_test_pins -slew_margin 5 -cap_margin 10
repair_timing -hold -hold_margin 0.02 -repair_tns 100
repair_timing -setup -setup_margin 0.02 -repair_tns 100
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
separate_npc_pairs
check_placement -verbose

# Every net on a new, moved or resized cell loses its wires and is routed
# again, since the router keeps whatever wiring a net already has.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "6_eco: [dict size $touched] nets routed again"
global_route -end_incremental -allow_congestion
route_details $report_dir/6_eco.drc.rpt
repair_routed_antennas $report_dir/6_eco.antenna.rpt $report_dir/6_eco.drc.rpt 2
