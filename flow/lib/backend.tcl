# Procedures shared by the stages after placement
source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl

# func.sdc gives scan_out no budget, since the RTL ties it low. Once the
# chains are stitched each port follows a flop in functional use too, so it
# gets a quarter of its clock's period here to keep the endpoints constrained.
proc constrain_scan_outputs {} {
  global scan_chain_clocks
  set chain 0
  foreach clock $scan_chain_clocks {
    set port [get_ports scan_out\[$chain\]]
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max [expr {[get_property [get_clocks $clock] period] / 4.0}] $port
    set_output_delay {*}$outside -min 0.0 $port
    incr chain
  }
}

proc load_backend_stage {odb} {
  load_stage $odb
  constrain_scan_outputs
  set_wire_estimates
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
