# Clock tree stage: our own tree for both clocks, then repair at both corners
source flow/lib/backend.tcl
load_backend_stage $build_dir/4_scan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set hilbert_cell [expr {max([$die dx], [$die dy]) / 1024.0 + 1}]

# The stock tree builder puts the 128 clock gates on a macro tree of their
# own and pads the register tree to match. On this die that gave 4 to 6 ns
# of skew, so the tree is built here instead: one cell (a clock gate or a
# leaf buffer) ahead of every flop, and a balanced H-tree above them.

proc hilbert_index {n x y} {
  set index 0
  for {set step [expr {$n / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# Input capacitance of a pin (pF), by master and pin
proc pin_capacitance {iterm} {
  global pin_capacitances
  set mterm [$iterm getMTerm]
  set key [[$mterm getMaster] getName]/[$mterm getName]
  if {![info exists pin_capacitances($key)]} {
    set port [lindex [get_lib_pins -quiet */$key] 0]
    if {$port eq ""} {
      utl::error FLW 40 "no Liberty pin for $key"
    }
    set pin_capacitances($key) [get_property $port capacitance]
  }
  return $pin_capacitances($key)
}

# Input pins as {iterm x y}, cut into runs along a Hilbert curve of at most
# size pins and at most load pF of pins and wire, each with its centroid:
# {x y {iterm ...}}
proc compact_groups {pins size load} {
  global hilbert_cell clock_wire_cap dbu
  set ranked {}
  foreach pin $pins {
    lassign $pin iterm x y
    lappend ranked [list [hilbert_index 1024 [expr {int($x / $hilbert_cell)}] [expr {int($y / $hilbert_cell)}]] $iterm $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set runs {}
  set run {}
  foreach member $ranked {
    lassign $member index iterm x y
    set added [pin_capacitance $iterm]
    if {[llength $run]} {
      set added [expr {$added + (abs($x - $last_x) + abs($y - $last_y)) * $clock_wire_cap / $dbu}]
      if {[llength $run] >= $size || $run_load + $added > $load} {
        lappend runs $run
        set run {}
        set added [pin_capacitance $iterm]
      }
    }
    if {![llength $run]} {
      set run_load 0.0
    }
    set run_load [expr {$run_load + $added}]
    set last_x $x
    set last_y $y
    lappend run $member
  }
  if {[llength $run]} {
    lappend runs $run
  }
  set groups {}
  foreach members $runs {
    set sum_x 0
    set sum_y 0
    set iterms {}
    foreach member $members {
      lassign $member index iterm x y
      incr sum_x $x
      incr sum_y $y
      lappend iterms $iterm
    }
    lappend groups [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $iterms]
  }
  return $groups
}

proc input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend pins [list $iterm $x $y]
    }
  }
  return $pins
}

proc centered_inst {master_name name x y} {
  global block
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc move_pins {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer at x y that takes its input from input_net and drives iterms.
# The net may not share the buffer's name, which a Verilog netlist forbids.
proc drive_with_buffer {master_name name x y input_net iterms} {
  set buffer [centered_inst $master_name $name $x $y]
  set net [clock_net ${name}_clock]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $net
  move_pins $iterms $net
  return $buffer
}

# Leaf level: gates split into clones of at most clock_group_size flops,
# placed at their flops' centroid, and ungated flops and SRAM clock pins in
# groups of that size behind leaf buffers.
set clones 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster $clock_gate_cell]
  set gated_net [[$gate findITerm GCLK] getNet]
  set index 0
  foreach group [compact_groups [input_pins $gated_net] $clock_group_size $clock_leaf_load] {
    lassign $group x y iterms
    set master [$gate getMaster]
    if {$index == 0} {
      $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    } else {
      set clone [centered_inst $clock_gate_cell "[$gate getName]_$index" $x $y]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [clock_net "[$gated_net getName]_$index"]
      [$clone findITerm GCLK] connect $net
      move_pins $iterms $net
      incr clones
    }
    incr index
  }
}
puts "clock gates: $clones clones"

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports [get_full_name [get_property $clock sources]]
}
foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set ungated {}
  set macro_pins {}
  set index 0
  foreach pin [input_pins $net] {
    lassign $pin iterm x y
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      lappend macro_pins $pin
    } elseif {[$master findMTerm GCLK] eq "NULL"} {
      lappend ungated $pin
    }
  }
  foreach group [compact_groups $ungated $clock_group_size $clock_leaf_load] {
    lassign $group x y iterms
    drive_with_buffer $clock_leaf_buffer ${port}_leaf_$index $x $y $net $iterms
    incr index
  }

  # A macro's clock pins face channels without rows, so their buffers end up
  # beyond the halo, up to a macro's height away. Each gets a buffer of its
  # own, a stronger one.
  foreach pin $macro_pins {
    lassign $pin iterm x y
    drive_with_buffer $clock_macro_buffer ${port}_leaf_$index $x $y $net [list $iterm]
    incr index
  }
  puts "$port: $index leaf buffers"
}

# Trunk: a binary H-tree over the box of the leaf cells, halving the longer
# side at each level, with empty branches left out. Each tap drives its leaf
# cells through tap buffers, so every path has the same number of cells.
proc h_tree {port pins x0 y0 x1 y1 levels input_net} {
  global clock_trunk_buffer clock_tap_buffer clock_tap_fanout clock_tap_load tree_count
  set inside {}
  foreach pin $pins {
    lassign $pin iterm x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      lappend inside $pin
    }
  }
  if {![llength $inside]} {
    return
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set node [drive_with_buffer $clock_trunk_buffer ${port}_trunk_[incr tree_count] $x $y $input_net {}]
  set node_net [[$node findITerm X] getNet]
  if {$levels == 0} {
    foreach group [compact_groups $inside $clock_tap_fanout $clock_tap_load] {
      lassign $group group_x group_y iterms
      drive_with_buffer $clock_tap_buffer ${port}_tap_[incr tree_count] $group_x $group_y $node_net $iterms
    }
    return
  }
  if {$x1 - $x0 >= $y1 - $y0} {
    h_tree $port $inside $x0 $y0 $x $y1 [expr {$levels - 1}] $node_net
    h_tree $port $inside $x $y0 $x1 $y1 [expr {$levels - 1}] $node_net
  } else {
    h_tree $port $inside $x0 $y0 $x1 $y [expr {$levels - 1}] $node_net
    h_tree $port $inside $x0 $y $x1 $y1 [expr {$levels - 1}] $node_net
  }
}

foreach port $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set pins [input_pins $net]
  set x0 [lindex $pins 0 1]
  set y0 [lindex $pins 0 2]
  set x1 $x0
  set y1 $y0
  foreach pin $pins {
    lassign $pin iterm x y
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x + 1)}]
    set y1 [expr {max($y1, $y + 1)}]
  }
  set levels [expr {max(0, round(log(double([llength $pins]) / $clock_tap_target) / log(2)))}]

  # The port drives a buffer at its pin, which drives the long way to the
  # centre of the tree.
  set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_buffer [centered_inst $clock_trunk_buffer ${port}_pin_buffer $pin_x [expr {[$box yMax] + 3 * $dbu}]]
  set root_net [clock_net ${port}_root]
  set tree_count 0
  h_tree $port $pins $x0 $y0 $x1 $y1 $levels $root_net
  [$pin_buffer findITerm A] connect $net
  [$pin_buffer findITerm X] connect $root_net
  puts "$port: [llength $pins] leaf cells, $levels levels, $tree_count trunk and tap buffers"
}

# Leaf cells stand where their flops are, often inside macro halos or on
# top of other cells.
move_out_of_blockages
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

# Port budgets now follow the tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Port registers: the flops at the inner end of every path from or to the
# ports of a group, as clock pins
proc port_register_clock_pins {patterns} {
  set cells {}
  set inputs [get_ports -quiet $patterns -filter "direction == input"]
  set outputs [get_ports -quiet $patterns -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      if {[string first / [get_full_name $pin]] >= 0} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set pins {}
  foreach cell [lsort -unique $cells] {
    if {[string match *__*df* [get_property [get_cells $cell] ref_name]]} {
      lappend pins {*}[get_pins -quiet $cell/CLK]
    }
  }
  return $pins
}

proc mean_register_arrival {clock} {
  set sum 0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Early port registers get a delay buffer per leaf net, in up to four
# rounds, since each buffer moves the mean a little.
set delayed 0
foreach {clock patterns} $clock_port_groups {
  set pins [port_register_clock_pins $patterns]
  for {set round 0} {$round < 4} {incr round} {
    set mean [mean_register_arrival $clock]
    set early {}
    set low 1e9
    set high 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {$arrival < $mean - $clock_port_window} {
        dict lappend early [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
    }
    puts "$clock: [llength $pins] port registers at [format %.3f $low] to [format %.3f $high] ns, mean of all registers [format %.3f $mean] ns, [dict size $early] leaf nets early"
    if {![dict size $early]} {
      break
    }
    # insert_buffer appends a number to both names, so they must differ in
    # their stems, or the netlist gets a cell and a net of one name.
    dict for {net loads} $early {
      insert_buffer -buffer_cell $clock_port_delay_cell -load_pins [get_pins $loads] \
        -buffer_name port_delay_$delayed -net_name port_delay_clock_$delayed
      incr delayed
    }
    estimate_parasitics -placement
  }
}
puts "port registers: $delayed delay buffers"

report_clock_latency -scenes slow > $report_dir/5_cts.latency.txt
report_clock_latency -scenes fast >> $report_dir/5_cts.latency.txt
report_corners 5_cts_before_repair

# Gate clones share their enables and scan_en now, which need buffers
repair_design_with_test_pins -slew_margin 10 -cap_margin 20
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100 -skip_buffer_removal

move_out_of_blockages
detailed_placement
separate_npc_pairs
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_slow_timing 5_cts
report_corners 5_cts
report_design_area
write_stage 5_cts
