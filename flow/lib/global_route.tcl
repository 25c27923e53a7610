# Global route stage: routes, repair on routed parasitics, antenna diodes
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/5_cts.odb

# Capacity kept back on each layer. met1 carries the rails and most pin
# access. Vertical capacity runs short only beside the SRAM pins on met4,
# so the vertical layers keep most of theirs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.15
set_global_routing_layer_adjustment met4 0.0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# The floorplan spreads pins by fractions of an edge, which leaves some off
# the 5 nm grid, and the router stops on those (DRT-0416). Each signal pin
# is moved along its edge onto the nearest track of its layer.
proc snap_pins_to_tracks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      set status [$bpin getPlacementStatus]
      set changed 0
      set snapped {}
      foreach entry $boxes {
        lassign $entry layer x0 y0 x1 y1
        set tracks [$block findTrackGrid $layer]
        if {[$layer getDirection] eq "VERTICAL"} {
          set positions [$tracks getGridX]
          set center [expr {($x0 + $x1) / 2}]
        } else {
          set positions [$tracks getGridY]
          set center [expr {($y0 + $y1) / 2}]
        }
        set index [lsearch -sorted -integer -bisect $positions $center]
        set best [lindex $positions [expr {max($index, 0)}]]
        set next [lindex $positions [expr {$index + 1}]]
        if {$next ne "" && abs($next - $center) < abs($best - $center)} {
          set best $next
        }
        set shift [expr {$best - $center}]
        if {$shift != 0} {
          set changed 1
        }
        if {[$layer getDirection] eq "VERTICAL"} {
          lappend snapped [list $layer [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
        } else {
          lappend snapped [list $layer $x0 [expr {$y0 + $shift}] $x1 [expr {$y1 + $shift}]]
        }
      }
      if {!$changed} {
        continue
      }
      odb::dbBPin_destroy $bpin
      set bpin [odb::dbBPin_create $bterm]
      foreach entry $snapped {
        odb::dbBox_create $bpin {*}$entry
      }
      $bpin setPlacementStatus $status
      incr moved
    }
  }
  puts "snap_pins_to_tracks: $moved pins moved"
}
snap_pins_to_tracks

# Overflow stops the stage before detailed routing is tried, except within
# one routing cell of an SRAM edge. Those cells hold a strip of macro (0.8 um
# at the top edge, 1.4 um at the west edge of the column), so the router's
# model finds one track or none beside pins that the detailed router
# reaches from above.
proc macro_edge_overflow {report} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set edges {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend edges [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
    }
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set at_edges 0
  set elsewhere {}
  foreach {match overflow x0 y0 x1 y1} [regexp -all -inline {overflow:(\d+)\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    set near 0
    set cell [expr {$y1 - $y0}]
    foreach edge $edges {
      lassign $edge macro_x0 macro_y0 macro_x1 macro_y1
      set overlaps [expr {$x1 > $macro_x0 - $cell && $x0 < $macro_x1 + $cell
                          && $y1 > $macro_y0 - $cell && $y0 < $macro_y1 + $cell}]
      set inside [expr {$x0 > $macro_x0 + $cell && $x1 < $macro_x1 - $cell
                        && $y0 > $macro_y0 + $cell && $y1 < $macro_y1 - $cell}]
      if {$overlaps && !$inside} {
        set near 1
      }
    }
    if {$near} {
      incr at_edges $overflow
    } else {
      lappend elsewhere "$x0 $y0"
    }
  }
  puts "global route overflow: $at_edges at SRAM edges, [llength $elsewhere] cells elsewhere"
  if {[llength $elsewhere]} {
    utl::error FLW 60 "global route overflows in [llength $elsewhere] cells away from the SRAMs, the first at [lindex $elsewhere 0] (see $report)"
  }
}

pin_access
set congestion_report $report_dir/6_groute.congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -allow_congestion -verbose
if {[file exists $congestion_report]} {
  macro_edge_overflow $congestion_report
}

# Repair on global-route parasitics, then legalize and route again only
# what moved. Repair inside the incremental window reroutes after every
# change, which stalled for 25 minutes at this size.
estimate_parasitics -global_routing
report_corners 6_groute_before_repair

# Routed nets come out longer than these estimates, most near the macros.
# SRAM read outputs (27.6 fF at most) reached 100 fF through detours, so
# loads keep a margin.
repair_design_with_test_pins -slew_margin 10 -cap_margin 20
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -skip_buffer_removal
global_route -start_incremental
move_out_of_blockages
set_placement_padding -masters $tie_cell -left 1 -right 1

# One short row lies between the halos of the two context lanes, and the
# buffers that repair adds there can only leave it eastward past the macro,
# which is farther than the legalizer searches by default.
detailed_placement -max_displacement {1000 100}
separate_npc_pairs
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_groute_repair.congestion.rpt

# Diodes where the router's estimate breaks the antenna ratio with a 30%
# margin. The SRAM LEF copy carries gate areas, so its pins count too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30 -allow_congestion
check_placement -verbose

# Repair places buffers on the straight line between driver and loads, and
# the legalizer moves those that land on a macro or in a halo to the nearest
# free site, which can leave a small buffer with a long wire. The diodes
# load their nets too. A second repair sees both, and routes what it moves.
estimate_parasitics -global_routing
repair_design_with_test_pins -slew_margin 10 -cap_margin 20
global_route -start_incremental
move_out_of_blockages
detailed_placement -max_displacement {1000 100}
separate_npc_pairs
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/6_groute_second.congestion.rpt
check_placement -verbose

check_constraints
estimate_parasitics -global_routing
report_slow_timing 6_groute
report_corners 6_groute
report_design_area
write_stage 6_groute
