# Procedures shared by the stages after placement
source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl

proc load_backend_stage {odb} {
  load_stage $odb
  set_wire_estimates
}

# repair_design leaves nets under case analysis alone, so the test pins are
# freed while it runs. Otherwise scan_en keeps the slew of every load that
# gate cloning and antenna repair add to it.
proc repair_design_with_test_pins {args} {
  set test_pins [get_ports {scan_en test_mode}]
  unset_case_analysis $test_pins
  repair_design {*}$args
  set_case_analysis 0 $test_pins
}

# Detailed routing, stopped early where a trial asks for it (ROUTE_END_ITER)
# to judge timing and the decks on wires that still break rules
proc route_details {drc_report} {
  set end_iteration [expr {[info exists ::env(ROUTE_END_ITER)] ? $::env(ROUTE_END_ITER) : 64}]
  detailed_route -output_drc $drc_report -drc_report_iter_step 5 -droute_end_iter $end_iteration -verbose 1
}

# Markers that the router left in its report
proc router_markers {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set channel [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $markers
}

# Antennas on the real wires. Diodes come with a new route of their nets,
# which can break others, so the repair runs in rounds.
proc repair_routed_antennas {antenna_report drc_report rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    if {![check_antennas -report_file $antenna_report]} {
      return
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 30 -allow_congestion
    route_details $drc_report
  }
  check_antennas -report_file $antenna_report
}

# Abutting cells whose NPC shapes break npc.2 (the pairs that
# scripts/npc_pairs.py finds in the kit) move one site apart, into a gap
# beside them that leaves no new pair of that kind.
proc separate_npc_pairs {} {
  global build_dir
  source $build_dir/npc_pairs.tcl
  set conflicts [dict create]
  foreach pair $npc_pairs {
    dict set conflicts $pair 1
  }
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }

  set moved 0
  set left_alone 0
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count - 1} {incr index} {
      lassign [lindex $cells $index] left_x0 left_x1 left
      lassign [lindex $cells [expr {$index + 1}]] right_x0 right_x1 right
      if {$left_x1 != $right_x0} {
        continue
      }
      set pair [list [[$left getMaster] getName] [expr {[$left getOrient] in {MY R180}}] \
        [[$right getMaster] getName] [expr {[$right getOrient] in {MY R180}}]]
      if {![dict exists $conflicts $pair]} {
        continue
      }
      set gap_after 0
      set after_clear 1
      if {$index + 2 < $count} {
        lassign [lindex $cells $index+2] next_x0 next_x1 next
        set gap_after [expr {$next_x0 - $right_x1}]
        set after_clear [expr {$gap_after >= 2 * $site_width || ![dict exists $conflicts [list \
          [lindex $pair 2] [lindex $pair 3] [[$next getMaster] getName] [expr {[$next getOrient] in {MY R180}}]]]}]
      }
      set gap_before 0
      set before_clear 1
      if {$index > 0} {
        lassign [lindex $cells $index-1] previous_x0 previous_x1 previous
        set gap_before [expr {$left_x0 - $previous_x1}]
        set before_clear [expr {$gap_before >= 2 * $site_width || ![dict exists $conflicts [list \
          [[$previous getMaster] getName] [expr {[$previous getOrient] in {MY R180}}] [lindex $pair 0] [lindex $pair 1]]]}]
      }
      if {$gap_after >= $site_width && $after_clear && ![$right isFixed]} {
        lassign [$right getLocation] x location_y
        $right setLocation [expr {$x + $site_width}] $location_y
        lset cells [expr {$index + 1}] [list [expr {$right_x0 + $site_width}] [expr {$right_x1 + $site_width}] $right]
        incr moved
      } elseif {$gap_before >= $site_width && $before_clear && ![$left isFixed]} {
        lassign [$left getLocation] x location_y
        $left setLocation [expr {$x - $site_width}] $location_y
        lset cells $index [list [expr {$left_x0 - $site_width}] [expr {$left_x1 - $site_width}] $left]
        incr moved
      } else {
        puts "npc.2 pair without room: [$left getName] [$right getName]"
        incr left_alone
      }
    }
  }
  puts "npc.2 pairs: $moved cells moved, $left_alone pairs without room"
}

# Setup and hold at both corners, with the design's electrical limits
proc report_corners {stage} {
  global report_dir
  set file $report_dir/$stage.corners.txt
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set scene [sta::find_scene $corner]
      puts $channel [format "%s %s wns %.3f tns %.3f" $corner $kind \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $channel
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -format full_clock_expanded >> $file
  puts "$stage: [join [split [exec head -4 $file] \n] {, }]"
}

# A gap under three rows tall between two hard blockages holds one short
# row that the legalizer can only leave sideways, past a whole macro. The
# gap is blocked too, its row pieces and taps go, and its cells move out.
proc close_narrow_gaps {} {
  global tap_cell
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set gaps {}
  foreach below $boxes {
    lassign $below x0 y0 x1 y1
    foreach above $boxes {
      lassign $above u0 v0 u1 v1
      set gap [expr {$v0 - $y1}]
      if {$gap > 0 && $gap < 3 * $row_height && min($x1, $u1) > max($x0, $u0)} {
        lappend gaps [list [expr {max($x0, $u0)}] $y1 [expr {min($x1, $u1)}] $v0]
      }
    }
  }
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    create_blockage -region [lmap value $gap {expr {double($value) / $dbu}}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] >= $y1 || [$box yMax] <= $y0 || [$box xMin] >= $x1 || [$box xMax] <= $x0} {
        continue
      }
      set name [$row getName]
      set site [$row getSite]
      set orient [$row getOrient]
      set spacing [$row getSpacing]
      set row_x0 [$box xMin]
      set row_x1 [$box xMax]
      set y [$box yMin]
      odb::dbRow_destroy $row
      if {$x0 - $row_x0 >= $spacing} {
        odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL [expr {($x0 - $row_x0) / $spacing}] $spacing
      }
      set east_x0 [expr {$row_x0 + int(ceil(double($x1 - $row_x0) / $spacing)) * $spacing}]
      if {$row_x1 - $east_x0 >= $spacing} {
        odb::dbRow_create $block ${name}_east $site $east_x0 $y $orient HORIZONTAL [expr {($row_x1 - $east_x0) / $spacing}] $spacing
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $tap_cell} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        odb::dbInst_destroy $inst
      }
    }
  }
  puts "close_narrow_gaps: [llength $gaps] gaps blocked"
}
