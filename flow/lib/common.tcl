# Procedures shared by the OpenROAD stages

source flow/$::env(BLOCK)/setup.tcl
set_thread_count $num_threads
file mkdir $report_dir

proc read_views {} {
  global tech_lef cell_lef memories cell_lib_dir slow_corner fast_corner
  read_lef $tech_lef
  read_lef $cell_lef
  dict for {name views} $memories {
    read_lef [dict get $views run_lef]
  }
  define_corners slow fast
  foreach corner {slow fast} name [list $slow_corner $fast_corner] {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$name.lib
    dict for {macro views} $memories {
      read_liberty -corner $corner [dict get $views run_lib]
    }
  }
}

# Any STA warning while the SDC is read (an object that matches nothing,
# an exception without a valid point) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 1 "$sdc: [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

proc load_stage {odb} {
  global sdc
  read_views
  read_db $odb
  apply_dont_use
  read_constraints $sdc
}

proc set_wire_estimates {} {
  global signal_layers clock_layers
  # Per-micron estimates for placement. The technology LEF's capacitance has
  # no coupling term, so on its own it makes long nets look fast.
  set_layer_rc -layer met1 -resistance 8.929e-04 -capacitance 1.72375e-04
  set_layer_rc -layer met2 -resistance 8.929e-04 -capacitance 1.36233e-04
  set_layer_rc -layer met3 -resistance 1.567e-04 -capacitance 2.14962e-04
  set_layer_rc -layer met4 -resistance 1.567e-04 -capacitance 1.48128e-04
  set_layer_rc -layer met5 -resistance 1.781e-05 -capacitance 1.54087e-04
  set_wire_rc -signal -layers {met2 met3}
  set_wire_rc -clock -layers {met3 met4}
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

proc apply_dont_use {} {
  global dont_use
  foreach pattern $dont_use {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
# that lose their master stop the stage. Inputs without a delay are the
# resets, which have a set_max_delay instead. The scan inputs of each flop
# stay open until the chains are stitched, so they are left out.
proc check_constraints {} {
  global report_dir
  set file $report_dir/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set channel [open $file]
  set gaps {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s+\S+/(SCD|SCE)$} $line]} {
      continue
    }
    if {[regexp {^\s+\S} $line] || ([string match Warning* $line] && ![string match "*unconstrained endpoints*" $line])} {
      lappend gaps [string trim $line]
    }
  }
  close $channel
  if {[llength $gaps]} {
    utl::error FLW 2 "check_setup: [llength $gaps] constraint gaps, the first: [lindex $gaps 0] (see $file)"
  }
}

# Setup is judged at the slow corner and hold at the fast one. The totals
# take the worst scene of each endpoint, which for setup is the slow one.
proc report_slow_timing {stage} {
  global report_dir
  set file $report_dir/$stage.timing.txt
  report_tns -max > $file
  report_wns -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -format full_clock_expanded >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts "$stage: [join [split [exec head -3 $file] \n] {, }]"
}

# Global placement and repair may leave cells inside hard blockages (the
# notch, macro halos and channels), often farther than the legalizer
# searches. Each such cell goes to the nearest spot just outside the union of
# the blockages, found among the projections onto their edges.
proc move_out_of_blockages {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
      set box [$blockage getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  set stuck 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    set half_width [expr {([$cell xMax] - [$cell xMin]) / 2}]
    set half_height [expr {([$cell yMax] - [$cell yMin]) / 2}]
    set x [expr {[$cell xMin] + $half_width}]
    set y [expr {[$cell yMin] + $half_height}]
    if {![blocked $boxes $x $y 0 0]} {
      continue
    }
    set best {}
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      set along_x [expr {min(max($x, $x0), $x1)}]
      set along_y [expr {min(max($y, $y0), $y1)}]
      foreach spot [list [list [expr {$x0 - $half_width - 1}] $along_y] [list [expr {$x1 + $half_width + 1}] $along_y] \
                      [list $along_x [expr {$y0 - $half_height - 1}]] [list $along_x [expr {$y1 + $half_height + 1}]]] {
        lassign $spot spot_x spot_y
        if {$spot_x - $half_width < [$core xMin] || $spot_x + $half_width > [$core xMax]
            || $spot_y - $half_height < [$core yMin] || $spot_y + $half_height > [$core yMax]
            || [blocked $boxes $spot_x $spot_y $half_width $half_height]} {
          continue
        }
        set distance [expr {hypot($spot_x - $x, $spot_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $spot_x $spot_y]
        }
      }
    }
    if {$best eq ""} {
      incr stuck
      continue
    }
    lassign $best distance spot_x spot_y
    $inst setLocation [expr {round($spot_x - $half_width)}] [expr {round($spot_y - $half_height)}]
    incr moved
  }
  puts "move_out_of_blockages: $moved cells moved, $stuck without a free spot"
}

proc blocked {boxes x y half_width half_height} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 1
    }
  }
  return 0
}

proc write_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
}
