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
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "6_eco: setup [format %.3f $setup_slack], hold [format %.3f $hold_slack], $electrical slew and load misses"
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && !$electrical} {
  puts "6_eco: nothing to repair"
  return
}

# A round: repair, legalize, then every net on a new, moved or resized cell
# loses its wires and is routed again, since the router keeps whatever
# wiring a net already has.
proc repair_and_route {name repairs} {
  global tie_cell report_dir
  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  foreach repair $repairs {
    {*}$repair
  }
  # Cells that the repair left alone are locked while the new and resized
  # ones are legalized, so that no routed cell shifts under its wires.
  set locked {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $inst_name]
        && [dict get $before $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  detailed_placement
  separate_npc_pairs
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $inst_name] && [dict get $before $inst_name] eq $now} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch -exact {POWER GROUND} [$net getSigType]] < 0} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "$name: [dict size $touched] nets routed again"
  global_route -end_incremental -allow_congestion
  route_details $report_dir/$name.drc.rpt
}

# The router can stop on a pin without an access point (DRT-1231), on a
# net that the round did not touch. The
# wires of every net on that pin's cell are removed and the route runs
# again. The pin's name is read from the stage's log, since the error
# itself carries only its number.
rename route_details route_details_once
proc route_details {drc_report} {
  global build_dir
  set block [ord::get_db_block]
  set log_file $build_dir/logs/6_final.log
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {route_details_once $drc_report} message]} {
      return
    }
    if {![string match *DRT-1231* $message] || ![file exists $log_file]} {
      error $message
    }
    set channel [open $log_file]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {![llength $pins]} {
      error $message
    }
    set pin [lindex $pins end]
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    if {$inst eq "NULL"} {
      error $message
    }
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "route_details: no access point at $pin, $cleared nets of [$inst getName] routed again (attempt $attempt)"
  }
  error "route_details: the router still stops on pins without access points"
}

# Slew and load first, since antenna diodes added at global route load
# some nets after their last repair (a nand3_4 at 1.8 ns of slew). Then
# hold, since its buffers cost setup, then setup. The margins are small
# because these are the extracted figures that sign-off sees.
repair_and_route 6_eco [list \
  {repair_design_with_test_pins -slew_margin 5 -cap_margin 10} \
  {repair_timing -hold -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal} \
  {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal}]
repair_routed_antennas $report_dir/6_eco.antenna.rpt $report_dir/6_eco.drc.rpt 2

# The antenna rounds add diodes after that repair, so the last round
# repairs slew and load once more and routes what it touched, and no later
# step changes a cell.
repair_and_route 6_eco_last [list {repair_design_with_test_pins -slew_margin 5 -cap_margin 10}]
check_antennas -report_file $report_dir/6_eco_last.antenna.rpt
