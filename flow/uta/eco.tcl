# uta: timing ECO on a routed database, ahead of fill

# The ECO runs in three rounds, each in a session of its own on wires
# extracted after the round before: two eco stages, on the routed database
# and on the first round's, then the final stage on the second round's. The
# stage sets eco_input (the database whose SPEF is read), eco_name,
# eco_last_round and stage_log.

# A detailed route reworks every marker that the router left. With a few
# hundred in the FCS cone that took hours, so a routed database with that
# many gets no ECO. The second round starts from the first round's
# database and goes ahead, since markers that the router reports after a
# retry below can be stale (see route_details).
if {$eco_input eq "6_route"} {
  set route_report $report_dir/6_route.drc.rpt
  set route_violations [router_markers $route_report]
  if {$route_violations > 50} {
    utl::warn FLW 60 "$eco_name: skipped, the router left $route_violations violations (see $route_report)"
    return
  }
}

foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/${eco_input}_$corner.spef
}
report_corners ${eco_name}_before

# Pins over the slew or load limit at the slow corner. The upsizing and the
# split below aim 5% under the slew limit, because the diodes and wires of
# the antenna repair after the last repair add a little load (a driver that
# the second round of final-656a448 upsized ended at 1.02 ns with four
# diodes).
set channel [open $sdc]
if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} [read $channel] -> sdc_slew_limit]} {
  error "$sdc: no design slew limit"
}
close $channel
set eco_slew_scale 0.95

proc electrical_violators {{slew_scale 1.0}} {
  global sdc_slew_limit
  set_max_transition [expr {$sdc_slew_limit * $slew_scale}] [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set report [sta::redirect_string_end]
  set_max_transition $sdc_slew_limit [current_design]
  set pins {}
  foreach line [split $report \n] {
    if {[string match *VIOLATED* $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return [lsort -unique $pins]
}

# Clock leaves. The tree stage keeps a leaf under clock_leaf_load from
# placement estimates. The flow's timer has no typical corner, so the
# extracted load is held instead: at 0.047 pF an sdlclkp_4 leaf gave 142 ps
# of clock-pin slew at tt, and the three leaves over 150 ps carried
# 0.052 pF or more (run final-8c31fc4).
set clock_leaf_split_load 0.045e-12
proc heavy_clock_leaves {} {
  global clock_gate_cell clock_leaf_split_load
  set scene [sta::find_scene slow]
  set leaves {}
  foreach pin [all_registers -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [lsearch -exact $leaves [get_full_name $net]] >= 0} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] ne $clock_gate_cell} {
      continue
    }
    if {[sta::Net_capacitance [sta::find_net [get_full_name $net]] $scene max] > $clock_leaf_split_load} {
      lappend leaves [get_full_name $net]
    }
  }
  return $leaves
}

set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
set electrical [llength [electrical_violators]]
set leaves [heavy_clock_leaves]
puts "$eco_name: setup [format %.3f $setup_slack], hold [format %.3f $hold_slack], $electrical pins over slew or load, [llength $leaves] clock leaves over [format %.3f [sta::capacitance_sta_ui $clock_leaf_split_load]] pF"
if {$setup_slack >= 0.0 && $hold_slack >= 0.0 && !$electrical && ![llength $leaves]} {
  puts "$eco_name: nothing to repair"
  return
}

# Nets whose wires go although none of their cells changed
set rerouted_nets {}

# A heavy net is cut at the widest gap between its sinks along its longer
# side, which leaves the least wire, and the sinks beyond the gap move to a
# copy of the driver. A clock gate and its copy sit at the middle of their
# flops. A data driver keeps its place and its copy goes beside it, so that
# the driver's own input wires stay short. Names carry the round, since
# both rounds can split the same driver.
proc split_net {net_name at_sinks} {
  global rerouted_nets eco_name
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks [list {*}[$iterm getAvgXY] $iterm]
    }
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set cut 1
  set widest 0
  for {set index 1} {$index < [llength $sinks]} {incr index} {
    set gap [expr {[lindex $sinks $index $axis] - [lindex $sinks $index-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set kept [lrange $sinks 0 $cut-1]
  set moved [lrange $sinks $cut end]

  set gate [$driver getInst]
  set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split_$eco_name"]
  set copy_net [odb::dbNet_create $block "[$net getName]_split_$eco_name"]
  if {$copy eq "NULL" || $copy_net eq "NULL"} {
    error "split_net: [$gate getName] or $net_name was already split in $eco_name"
  }
  $copy_net setSigType [$net getSigType]
  foreach iterm [$gate getITerms] {
    set pin_net [$iterm getNet]
    if {$iterm eq $driver} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $copy_net
    } elseif {$pin_net ne "NULL" && [$pin_net getSigType] ni {POWER GROUND}} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
  }
  foreach sink $moved {
    set iterm [lindex $sink 3]
    $iterm disconnect
    $iterm connect $copy_net
  }

  if {$at_sinks} {
    foreach inst [list $gate $copy] group [list $kept $moved] {
      set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  } else {
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
  }
  lappend rerouted_nets $net
  puts "split_net: $net_name, [llength $moved] of [llength $sinks] sinks to [$copy getName]"
}

proc split_clock_leaves {} {
  global leaves
  foreach net_name $leaves {
    split_net $net_name 1
  }
}

# A net with one sink gets a buffer halfway between its driver and the
# sink instead, or a third or a quarter of the way where a macro with its
# halo covers the middle. The net's diodes stand beside the sink, so they
# go with it. The net _00059_ of final-656a448 ran 540 um from a mux2_8 to
# one buffer, and its route took 0.35 pF.
set repeater_cell sky130_fd_sc_hd__buf_8
set repeater_macro_halo 30
proc buffer_net {net_name} {
  global rerouted_nets eco_name repeater_cell repeater_macro_halo
  set block [ord::get_db_block]
  set net [sta::sta_to_db_net [get_nets $net_name]]
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      lappend diodes $iterm
    } else {
      set sink $iterm
    }
  }
  lassign [$driver getAvgXY] - driver_x driver_y
  lassign [$sink getAvgXY] - sink_x sink_y
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo [expr {$repeater_macro_halo * $dbu}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set location {}
  foreach share {0.5 0.333 0.667 0.25 0.75} {
    set x [expr {round($driver_x + $share * ($sink_x - $driver_x))}]
    set y [expr {round($driver_y + $share * ($sink_y - $driver_y))}]
    set free 1
    foreach box $macros {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    if {$free} {
      set location [list $x $y]
      break
    }
  }
  if {![llength $location]} {
    puts "buffer_net: $net_name, every point between driver and sink lies under a macro, not buffered"
    lappend rerouted_nets $net
    return
  }
  # The database keeps the netlist's escaped names (\[ and \]), so new
  # names start from its name of the net, not the timer's.
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] "[$net getName]_buffer_$eco_name"]
  set buffered_net [odb::dbNet_create $block "[$net getName]_buffered_$eco_name"]
  if {$buffer eq "NULL" || $buffered_net eq "NULL"} {
    error "buffer_net: $net_name was already buffered in $eco_name"
  }
  foreach iterm [list $sink {*}$diodes] {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  lappend rerouted_nets $net
  puts "buffer_net: $net_name, $repeater_cell at [lmap value $location {expr {double($value) / $dbu}}] um"
}

# Data nets over the slew or load limit whose driver is already the largest
# of its family get a second driver, or a buffer where they have one sink.
# Registers, clock gates and macros are not copied, and a cell with two
# heavy outputs gets one copy.
proc split_heavy_nets {} {
  global clock_gate_cell
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  set nets {}
  set drivers [dict create]
  foreach pin_name [electrical_violators $::eco_slew_scale] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
    if {$net eq ""} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[dict exists $registers [get_full_name $cell]] || $master eq $clock_gate_cell
        || [[[sta::sta_to_db_inst $cell] getMaster] getType] ne "CORE"
        || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL" || [larger_cell $master] ne ""
        || [dict exists $drivers [get_full_name $cell]]} {
      continue
    }
    dict set drivers [get_full_name $cell] 1
    lappend nets [get_full_name $net]
  }
  foreach net_name [lsort -unique $nets] {
    set net [sta::sta_to_db_net [get_nets $net_name]]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
        incr sinks
      }
    }
    if {[llength [$net getBTerms]] || !$sinks} {
      puts "split_heavy_nets: $net_name reaches a port, left alone"
    } elseif {$sinks == 1} {
      buffer_net $net_name
    } else {
      split_net $net_name 0
    }
  }
}

# The next drive strength of a cell's family that any step may use
proc larger_cell {master} {
  global dont_use
  if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
    return ""
  }
  set larger {}
  foreach lib_cell [get_lib_cells -quiet */${family}*] {
    set name [get_name $lib_cell]
    set usable 1
    foreach pattern $dont_use {
      if {[string match $pattern $name]} {
        set usable 0
      }
    }
    if {$usable && [regexp "^${family}(\\d+)\$" $name -> size] && $size > $drive} {
      lappend larger [list $size $name]
    }
  }
  if {![llength $larger]} {
    return ""
  }
  return [lindex [lsort -integer -index 0 $larger] 0 1]
}

# Drivers of pins over the limits are upsized step by step against the
# extracted wires, which the timer keeps through a cell swap. repair_design
# alone judges a net that it has changed by wire load models here
# (EST-0027), so it stopped one size short on long nets.
proc upsize_drivers {} {
  for {set pass 1} {$pass <= 4} {incr pass} {
    set drivers {}
    foreach pin_name [electrical_violators $::eco_slew_scale] {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} {
        continue
      }
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
      if {$driver ne ""} {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set upsized 0
    foreach inst_name [lsort -unique $drivers] {
      set cell [get_cells $inst_name]
      set larger [larger_cell [get_property $cell ref_name]]
      if {$larger ne ""} {
        replace_cell $cell $larger
        incr upsized
      }
    }
    puts "upsize_drivers: pass $pass, $upsized drivers upsized"
    if {!$upsized} {
      break
    }
  }
}

# Cells on the failing setup paths are upsized one step at a time against
# the extracted wires. A step is taken back unless it helps its endpoint
# and keeps the worst setup slack and the worst hold slack (or 10 ps of it).
proc upsize_setup_paths {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set registers [dict create]
  foreach register [all_registers -cells] {
    dict set registers [get_full_name $register] 1
  }
  for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max 0.02]
    if {![llength $ends]} {
      break
    }
    # Paths are read out first, since a cell swap frees them.
    set paths {}
    foreach path_end $ends {
      set cells {}
      foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output"} {
          lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
      }
      lappend paths [list [get_full_name [$path_end pin]] $cells]
    }
    set upsized 0
    foreach path $paths {
      lassign $path endpoint cells
      foreach cell_name $cells {
        set cell [get_cells $cell_name]
        set master [get_property $cell ref_name]
        set larger [larger_cell $master]
        if {$larger eq "" || [dict exists $registers $cell_name]} {
          continue
        }
        set setup [sta::worst_slack_scene $slow max]
        set hold [sta::worst_slack_scene $fast min]
        set before [get_property [get_pins $endpoint] slack_max]
        replace_cell $cell $larger
        if {[get_property [get_pins $endpoint] slack_max] > $before && [sta::worst_slack_scene $slow max] >= $setup
            && [sta::worst_slack_scene $fast min] >= min($hold, 10e-12)} {
          incr upsized
        } else {
          replace_cell $cell $master
        }
      }
    }
    puts "upsize_setup_paths: pass $pass, [llength $ends] endpoints, $upsized cells upsized"
    if {!$upsized} {
      break
    }
  }
}

# A round: repair, legalize, then every net on a new, moved or resized cell
# loses its wires and is routed again, since the router keeps whatever
# wiring a net already has.
proc repair_and_route {name repairs} {
  global tie_cell report_dir rerouted_nets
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
  # The antenna repair places its diodes without the tie cells' padding,
  # and one landed beside a tie cell (u_context.u_ram_lane1_bank0.u_macro_529).
  # The padding stands in for npc.2, and no diode is in any pair that breaks
  # it (the kit's pairs from scripts/npc_pairs.py), so the padding is
  # dropped here and stays off for the placement checks that follow.
  set_placement_padding -masters $tie_cell -left 0 -right 0
  check_placement -verbose

  set touched [dict create]
  foreach net $rerouted_nets {
    dict set touched [$net getName] $net
  }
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

# The router can stop on a pin without an access point (DRT-1231). The
# wires of every net on that pin's cell are removed and the route runs
# again in the same session. The router then keeps markers from the
# stopped run that no later iteration clears, although the database is
# clean (the sign-off routing check found no short on final-8c31fc4 with
# 390 such markers), so the next round's session judges the wires afresh.
# The pin's name is read from the stage's log, since the error itself
# carries only its number.
rename route_details route_details_once
proc route_details {drc_report} {
  global stage_log
  set block [ord::get_db_block]
  set log_file $stage_log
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
    # The stale markers stay to the end, so the rest of the session's
    # routes stop after 20 iterations rather than 64.
    if {![info exists ::env(ROUTE_END_ITER)] || $::env(ROUTE_END_ITER) > 20} {
      set ::env(ROUTE_END_ITER) 20
    }
  }
  error "route_details: the router still stops on pins without access points"
}

# Clock leaves first, then the upsizing and the split of nets whose driver
# is at its largest, while the timer still reads the extracted wires (after
# repair_design and repair_timing it saw no setup path under 20 ps in
# final-656a448, whose extracted setup was -0.110 ns), then slew and load,
# then hold, since its buffers cost setup, then setup. The margins are small
# because these are the extracted figures that sign-off sees. Antenna
# diodes come last and load their nets after the repair, which the next
# round or sign-off judges. Repeaters on
# every net over 1 mm (repair_design -max_wire_length 1000), with a 10%
# slew margin and the drivers upsized to 0.9 ns, left setup at -0.887 ns
# and 331 pins over the limits after the first round, so they were taken
# out again.
set repairs [list \
  split_clock_leaves \
  upsize_drivers \
  split_heavy_nets \
  upsize_setup_paths \
  {repair_design_with_test_pins -slew_margin 5 -cap_margin 10} \
  {repair_timing -hold -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal} \
  {repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal}]

# The last round leaves out repair_design and setup repair. Their buffers
# drive nets that no extraction has seen, and the timer judges those by
# wire load models (EST-0027). In final-17633b5 one such clkbuf_1 from the
# second round drove 540 um to two flops and ended at 2.82 ns. Upsizing,
# the split and the buf_8 repeater are judged on extracted wires instead.
if {$eco_last_round} {
  set repairs [list \
    split_clock_leaves \
    upsize_drivers \
    split_heavy_nets \
    upsize_setup_paths \
    {repair_timing -hold -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal}]
}
repair_and_route $eco_name $repairs
repair_routed_antennas $report_dir/$eco_name.antenna.rpt $report_dir/$eco_name.drc.rpt 2
