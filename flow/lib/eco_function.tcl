# Functional ECO stage: the patched RTL's changed cones on the released routed database
source flow/lib/backend.tcl
set ::clock_tree_built 1
set start_dir $::env(ECO_START_DIR)
load_backend_stage $start_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/6_final_$corner.spef
}
report_corners eco_start

# Edit list from scripts/eco_cones.py: eco_gates, eco_registers, eco_peers, eco_sinks
source $build_dir/eco_edits.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set stage_log $build_dir/logs/6_route.log

# The database escapes brackets in names, the synthesized netlist does not
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 70 "ECO: no instance $name in the database"
  }
  return $inst
}

# Net names of the new cones get a prefix, so that they never meet a name
# that the layout already uses
proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    set net [odb::dbNet_create [ord::get_db_block] [db_name eco_$name]]
    if {$net eq "NULL"} {
      utl::error FLW 71 "ECO: net eco_$name exists already"
    }
    dict set new_nets $name $net
  }
  return [dict get $new_nets $name]
}

proc resolve_net {reference} {
  lassign $reference kind name
  set block [ord::get_db_block]
  switch $kind {
    net {
      return [new_net $name]
    }
    layout {
      set net [$block findNet [db_name $name]]
    }
    reg {
      set iterm [[find_inst [join [lrange [split $name /] 0 end-1] /]] findITerm [lindex [split $name /] end]]
      set net [$iterm getNet]
    }
    port {
      set net [[$block findBTerm [db_name $name]] getNet]
    }
    default {
      utl::error FLW 72 "ECO: no rule for a $kind reference ($name)"
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 73 "ECO: $kind $name has no net in the database"
  }
  return $net
}

# Cells and placement before the change
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
remove_fillers
puts "ECO: $fillers fill cells removed"
# Guides for what the change adds, within the tracks' capacity
global_route -start_incremental -allow_congestion -congestion_iterations 10

# New registers on their scan twins. The clock and reset come from the
# nearest register of the same unit on the same ones, so that the flop
# hangs on a clock leaf beside it.
set new_nets [dict create]
set new_insts {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name kind inputs outputs
  set twin [regsub {__df} $kind {__sdf}]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $twin] [db_name $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 74 "ECO: register $name exists already, or $twin is not a cell"
  }
  foreach {pin net_name} $outputs {
    set net [odb::dbNet_create $block [db_name $net_name]]
    [$inst findITerm $pin] connect $net
  }
  lappend new_insts $inst
  lappend new_registers $inst
}

foreach entry $eco_gates {
  lassign $entry name kind pins
  set master [[ord::get_db] findMaster $kind]
  set inst [odb::dbInst_create $block $master [db_name eco_$name]]
  if {$master eq "NULL" || $inst eq "NULL"} {
    utl::error FLW 75 "ECO: gate eco_$name of $kind can't be made"
  }
  lappend new_insts $inst
}
foreach entry $eco_gates {
  lassign $entry name kind pins
  set inst [find_inst eco_$name]
  foreach {pin reference} $pins {
    [$inst findITerm $pin] connect [resolve_net $reference]
  }
}

foreach entry $eco_registers {
  lassign $entry name kind inputs outputs
  set inst [find_inst $name]
  foreach {pin reference} $inputs {
    if {$pin ni {CLK RESET_B SET_B}} {
      [$inst findITerm $pin] connect [resolve_net $reference]
    }
  }
}

# Changed sinks move to their new cones. A net that loses a pin keeps a
# wire to it, so its name is kept for a new route.
set lost_pins [dict create]
foreach entry $eco_sinks {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  dict set lost_pins [[$iterm getNet] getName] 1
  $iterm disconnect
  $iterm connect [resolve_net $reference]
}

# Gates that drive nothing now, and their nets and diodes, go, until none is left
proc real_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
      incr loads
    }
  }
  return $loads
}

set removed {}
set removed_diodes {}
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential] || [$master findMTerm GCLK] ne "NULL"} {
      continue
    }
    set outputs 0
    set live 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && [real_loads $net]} {
        incr live
      }
    }
    if {!$outputs || $live} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          lappend removed_diodes [[$load getInst] getName]
          odb::dbInst_destroy [$load getInst]
        }
      }
      odb::dbNet_destroy $net
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set lost_pins [[$iterm getNet] getName] 1
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    set sweeping 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "ECO: [llength $new_insts] cells added, [llength $removed] removed by the sweep, with [llength $removed_diodes] diodes"

# The antenna repair names a new diode ANTENNA_<n> from a count of those in
# the block, and crashes when that name exists (signal 11 in setDiodeLoc).
# The swept diodes leave gaps in the numbers, so the highest-numbered
# diodes take the free ones, and their places before the change go with
# their names.
set diode_numbers {}
foreach inst [$block getInsts] {
  if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
    lappend diode_numbers $number
  }
}
set diode_count [llength $diode_numbers]
set taken [dict create]
foreach number $diode_numbers {
  dict set taken $number 1
}
set free_numbers {}
for {set number 1} {$number <= $diode_count} {incr number} {
  if {![dict exists $taken $number]} {
    lappend free_numbers $number
  }
}
foreach number [lsort -integer $diode_numbers] {
  if {$number > $diode_count} {
    set free_numbers [lassign $free_numbers free_number]
    [$block findInst ANTENNA_$number] rename ANTENNA_$free_number
    dict set before ANTENNA_$free_number [dict get $before ANTENNA_$number]
    dict unset before ANTENNA_$number
  }
}

# New cells by global placement, with every other cell locked and the
# release's target density. They start at the centre of the changed sinks.
# Averaging over neighbours and then taking the swept cells' places gave
# three times the wire of the swept cones, which detailed routing could not
# fit (about 120,000 shorts after its first pass).
set sinks_x 0
set sinks_y 0
foreach entry $eco_sinks {
  lassign [[find_inst [lindex $entry 0]] getLocation] x y
  incr sinks_x $x
  incr sinks_y $y
}
set centre [list [expr {$sinks_x / [llength $eco_sinks]}] [expr {$sinks_y / [llength $eco_sinks]}]]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $new_insts {
  $inst setLocation {*}$centre
  $inst setPlacementStatus PLACED
}
# Two sites of padding on each side keep room for the new cells' pins. With
# one, 20 um bins held up to 144 signal pins, where the release's densest
# held 114, and detailed routing stalled at about 50,000 violations.
global_placement -skip_io -density $place_density -pad_left 2 -pad_right 2
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Clock leaf and reset of the nearest peer
foreach entry $eco_peers {
  lassign $entry names peers
  set peer_insts [lmap peer $peers {find_inst $peer}]
  foreach name $names {
    set inst [find_inst $name]
    lassign [$inst getLocation] x y
    set best ""
    foreach peer $peer_insts {
      lassign [$peer getLocation] peer_x peer_y
      set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $peer
        set best_distance $distance
      }
    }
    foreach pin {CLK RESET_B SET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        $iterm connect [[$best findITerm $pin] getNet]
      }
    }
    puts "ECO: $name takes clock and reset of [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um away"
  }
}

# Scan. Each new flop follows a flop of its clock within reach, in the
# chain that has taken the fewest new flops so far, so that the chains stay
# within a flop or two of each other. The chain report names flops as the
# database does.

# The next flop of a chain, through a buffer that placement repair put
# between the stages of a synchronizer
proc scan_successor {net} {
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$load getMTerm] getName] eq "SCD"} {
      return $inst
    }
    set output [$inst findITerm X]
    if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      set next [scan_successor [$output getNet]]
      if {$next ne ""} {
        return $next
      }
    }
  }
  return ""
}
set chains [dict create]
foreach line [lrange [split [string trim [exec cat $start_dir/reports/scan_chains.txt]] \n] 1 end] {
  lassign [split $line] chain clock length wire first last
  set flop [$block findInst $first]
  set order {}
  while {1} {
    lappend order $flop
    set next [scan_successor [[$flop findITerm Q] getNet]]
    if {$next eq ""} {
      break
    }
    set flop $next
  }
  if {[$flop getName] ne $last || [llength $order] != $length} {
    utl::error FLW 76 "ECO: chain $chain traced to [$flop getName] with [llength $order] flops, the report gives $last and $length"
  }
  dict set chains $chain [list $clock $order 0 $wire $first $last]
}
proc direct_scan_load {net} {
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "SCD"} {
      return $load
    }
  }
  return ""
}

# A synchronizer's first stage feeds its second stage alone
set reach [expr {400 * $dbu}]
foreach inst $new_registers {
  lassign [$inst getLocation] x y
  set candidates {}
  dict for {chain data} $chains {
    lassign $data clock order added
    if {$clock ne "core_clk"} {
      continue
    }
    foreach flop [lrange $order 0 end-1] {
      if {[regexp {(^|\.)stage1\$} [$flop getName]] || [direct_scan_load [[$flop findITerm Q] getNet]] eq ""} {
        continue
      }
      lassign [$flop getLocation] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$distance <= $reach} {
        lappend candidates [list $added $distance $chain $flop]
      }
    }
  }
  if {![llength $candidates]} {
    utl::error FLW 77 "ECO: no scan flop within [expr {$reach / $dbu}] um of [$inst getName]"
  }
  set candidates [lsort -integer -index 1 $candidates]
  set choice [lindex [lsort -integer -index 0 $candidates] 0]
  lassign $choice - distance chain flop
  set q_net [[$flop findITerm Q] getNet]
  set successor [direct_scan_load $q_net]
  dict set lost_pins [$q_net getName] 1
  $successor disconnect
  $successor connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $q_net
  [$inst findITerm SCE] connect [[$flop findITerm SCE] getNet]
  set data [dict get $chains $chain]
  lset data 2 [expr {[lindex $data 2] + 1}]
  set order [lindex $data 1]
  set index [lsearch -exact $order $flop]
  lset data 1 [linsert $order [expr {$index + 1}] $inst]
  dict set chains $chain $data
  puts "ECO: [$inst getName] joins chain $chain after [$flop getName]"
}
set file [open $report_dir/scan_chains.txt w]
puts $file "chain clock flops wire_um first last"
dict for {chain data} $chains {
  lassign $data clock order added wire first last
  puts $file [format "%d %s %d %s %s %s" $chain $clock [llength $order] $wire $first $last]
}
close $file

# Cells added, moved or resized since a snapshot of the layout
proc changed_cells {reference} {
  set changes {}
  foreach inst [[ord::get_db_block] getInsts] {
    set inst_name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $reference $inst_name]} {
      lappend changes [list $inst added]
    } elseif {[lindex [dict get $reference $inst_name] 0] ne [lindex $now 0]} {
      lappend changes [list $inst moved]
    } elseif {[dict get $reference $inst_name] ne $now} {
      lappend changes [list $inst resized]
    }
  }
  return $changes
}

# Only cells changed since the snapshot move, and cells new since the start
# keep two sites of room on each side for their pins
proc legalize_change {reference} {
  global before tie_cell
  set block [ord::get_db_block]
  set locked {}
  set padded {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![dict exists $before $inst_name]} {
      lappend padded [sta::find_instance $inst_name]
    }
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $reference $inst_name]
        && [dict get $reference $inst_name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters $tie_cell -left 1 -right 1
  set_placement_padding -instances $padded -left 2 -right 2
  detailed_placement
  separate_npc_pairs
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $tie_cell -left 0 -right 0
  set_placement_padding -instances $padded -left 0 -right 0
  check_placement -verbose
  # New cells join the supplies by the grid's rules, which the database keeps
  global_connect
}

# Signal nets on the given cells, with the nets that lost a pin
proc signal_nets {insts} {
  global lost_pins
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {net_name -} $lost_pins {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets $net_name $net
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {net_name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Slew, load, setup and hold on placement estimates for every net. With
# extracted wires for the rest and wire load models for the new nets
# (EST-0027), the copied cones looked fast, and the first extraction of a
# routed ECO found slews of 16 ns on their nets and -40 ns of setup slack.
# Holding the released nets and cells that no new cell touches (set
# dont_touch) stopped the repair: repair_design buffering a new net ahead
# of a held load (RSZ-3006), and repair_timing moving a pin of a held net
# (ODB-0372).
estimate_parasitics -placement
repair_design_with_test_pins -slew_margin 5 -cap_margin 10
repair_timing -setup -setup_margin 0.02 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.02 -repair_tns 100 -skip_buffer_removal
report_corners eco_placed
legalize_change $before
estimate_parasitics -placement
report_corners eco_legalized

# Every net on a new, moved or resized cell is routed again
set touched [signal_nets [lmap change [changed_cells $before] {lindex $change 0}]]

# Nets that lie wholly within 20 um of the new cells' extent are routed again
# as well, on their released guides. With only the changed nets free, the
# router had to thread 3,400 nets between fixed wires and left 38,000
# violations after its first pass.
set margin [expr {20 * $dbu}]
set edges_x {}
set edges_y {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend edges_x [$box xMin] [$box xMax]
  lappend edges_y [$box yMin] [$box yMax]
}
set region_x0 [expr {[tcl::mathfunc::min {*}$edges_x] - $margin}]
set region_x1 [expr {[tcl::mathfunc::max {*}$edges_x] + $margin}]
set region_y0 [expr {[tcl::mathfunc::min {*}$edges_y] - $margin}]
set region_y1 [expr {[tcl::mathfunc::max {*}$edges_y] + $margin}]
set region_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"
      || [llength [$net getBTerms]] || [$net getNonDefaultRule] ne "NULL"} {
    continue
  }
  set inside 1
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $region_x0 || [$box xMax] > $region_x1 || [$box yMin] < $region_y0 || [$box yMax] > $region_y1} {
      set inside 0
      break
    }
  }
  if {$inside} {
    dict set touched [$net getName] $net
    dict set region_nets [$net getName] $net
    # A pin taken off and put back marks the net for the global router
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
}
destroy_wires $touched

# The new nets and the region's nets get guides within the tracks' capacity.
# Guides without limits sent them through full cells. The router also
# counts the overflow that detailed routing cleared at release and rips up
# routed nets for it (20 minutes of maze routing in one run), so its
# rounds are bounded.
global_route -end_incremental -allow_congestion -congestion_iterations 10

# Timing on the global routes, for the record. Placement estimates gave
# -0.092 ns after legalization and these routes -4.964 ns, on the same
# cells. A repair_design here stopped on EST-0104 (inconsistent parasitics
# state).
estimate_parasitics -global_routing
report_corners eco_groute
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout}

# What the change added, moved, resized and routed again
set added 0
set moved {}
set resized {}
foreach change [changed_cells $before] {
  lassign $change inst kind
  switch $kind {
    added {
      incr added
    }
    moved {
      lappend moved [$inst getName]
    }
    resized {
      lappend resized [$inst getName]
    }
  }
}
puts "ECO: $added cells added, [llength $removed] removed, [llength $moved] moved, [llength $resized] resized, [dict size $touched] nets routed again, [dict size $region_nets] of them only for room"
set channel [open $report_dir/eco_function.txt w]
puts $channel "added $added"
puts $channel "removed [llength $removed] [lsort $removed]"
puts $channel "diodes [llength $removed_diodes] [lsort $removed_diodes]"
puts $channel "moved [llength $moved] [lsort $moved]"
puts $channel "resized [llength $resized] [lsort $resized]"
puts $channel "rerouted [dict size $touched]"
puts $channel "region [expr {$region_x0 / $dbu}] [expr {$region_y0 / $dbu}] [expr {$region_x1 / $dbu}] [expr {$region_y1 / $dbu}] [dict size $region_nets]"
close $channel

write_db $build_dir/6_eco_placed.odb

# Pins without an access point (DRT-1231) are looked for ahead of the
# route. A route that stops on one keeps its markers to the end of the
# session, and the first timing round then skips a database with that
# many. The nets of the pin's cell lose their wires, which let the stopped
# route through on its retry.
proc clear_pin_cell {message} {
  global stage_log
  set block [ord::get_db_block]
  set channel [open $stage_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
  close $channel
  if {![string match *DRT-1231* $message] || ![llength $pins]} {
    error $message
  }
  set pin [lindex $pins end]
  set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: no access point at $pin, the nets of [$inst getName] are routed again"
}
for {set attempt 1} {[catch {pin_access} message]} {incr attempt} {
  if {$attempt > 4} {
    error $message
  }
  clear_pin_cell $message
}

# The router can still stop on such a pin, and the route runs again
set drc_report $report_dir/6_route.drc.rpt
for {set attempt 1} {[catch {route_details $drc_report} message]} {incr attempt} {
  if {$attempt > 4} {
    error $message
  }
  clear_pin_cell $message
  # The markers of the stopped route stay to the end of the session, so the
  # next route stops after 20 iterations rather than 64
  set ::env(ROUTE_END_ITER) 20
}
# Antennas are repaired by the timing rounds that follow, each in a session
# of its own, whose routes start without a stopped route's stale markers
check_antennas -report_file $report_dir/6_route.antenna.rpt
puts "ECO: [router_markers $drc_report] router violations"

check_placement -verbose
report_design_area
write_stage 6_route
