# Floorplan stage: netlist to an outline with macros, pins, taps and scan flops
source flow/lib/common.tcl

read_views
read_verilog $build_dir/1_synth.v
link_design $design
apply_dont_use

# Scan flops from the start, so that the outline and timing see their size
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace

# scan_replace gives flops with a reset or set the twin with an inverted
# output as well, which is larger. Where that output is unused, the flop is
# rebuilt on the plain twin under the same name.
set plain_twins {
  sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__sdfsbp_1 sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__sdfxbp_1 sky130_fd_sc_hd__sdfxtp_1
}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $plain_twins $master_name] || [[$inst findITerm Q_N] getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $plain_twins $master_name]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
}

read_constraints $sdc
source flow/$::env(BLOCK)/floorplan.tcl

# Rows under hard blockages go, so that no tap stands where no cell may,
# which the legality check counts as a cell off its row.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set min_row_width [expr {round($tap_distance * $dbu)}]
set boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0.0} {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_x0 [$row_box xMin]
  set row_x1 [$row_box xMax]
  set covered {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < [$row_box yMax] && $y1 > [$row_box yMin] && $x0 < $row_x1 && $x1 > $row_x0} {
      lappend covered [list $x0 $x1]
    }
  }
  if {![llength $covered]} {
    continue
  }
  set pieces {}
  set start $row_x0
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend pieces [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $row_x1} {
    lappend pieces [list $start $row_x1]
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set y [$row_box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece x0 x1
    set x0 [expr {$row_x0 + int(ceil(double($x0 - $row_x0) / $spacing)) * $spacing}]
    set count [expr {($x1 - $x0) / $spacing}]
    if {$count * $spacing >= $min_row_width} {
      odb::dbRow_create $block ${name}_[incr index] $site $x0 $y $orient HORIZONTAL $count $spacing
    }
  }
}

tapcell -tapcell_master $tap_cell -distance $tap_distance

# tapcell staggers its taps between neighbouring rows, so a row piece
# shorter than twice the tap distance (the pin bands beside the macros) can
# end up with no tap, or with one at a single end and sites more than the
# tap distance from it. Such a piece gets a tap at its middle.
set tap_master [[ord::get_db] findMaster $tap_cell]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set tap_reach [expr {round($tap_distance * $dbu)}]
set added_taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  if {$row_x1 - $row_x0 >= 2 * $tap_reach} {
    continue
  }
  set taps {}
  if {[dict exists $taps_by_row [$box yMin]]} {
    set taps [lmap x [dict get $taps_by_row [$box yMin]] {expr {$x >= $row_x0 && $x <= $row_x1 ? $x : [continue]}}]
  }
  if {[llength $taps] && max([tcl::mathfunc::min {*}$taps] - $row_x0, $row_x1 - [tcl::mathfunc::max {*}$taps]) < $tap_reach} {
    continue
  }
  set spacing [$row getSpacing]
  set x [expr {$row_x0 + (($row_x1 - $row_x0) / 2 / $spacing) * $spacing}]
  set tap [odb::dbInst_create $block $tap_master TAP_BAND_[incr added_taps]]
  $tap setOrient [$row getOrient]
  $tap setLocation $x [$box yMin]
  $tap setPlacementStatus LOCKED
}
puts "short row pieces: $added_taps taps added"
source flow/$::env(BLOCK)/sram_pins.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

check_constraints
report_design_area
report_slow_timing 2_floorplan
write_stage 2_floorplan
