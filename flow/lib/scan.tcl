# Scan stage: chains stitched by placement on the placed database
source flow/lib/backend.tcl
load_stage $build_dir/3_place.odb
set_wire_estimates
close_narrow_gaps

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through clock gates and buffers
proc clock_port {net} {
  global port_of_net
  set start $net
  set seen {}
  while {$net ne "NULL"} {
    if {[info exists port_of_net($net)]} {
      set port $port_of_net($net)
      break
    }
    lappend seen $net
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set next NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  if {$net eq "NULL"} {
    set port ""
  }
  foreach net $seen {
    set port_of_net($net) $port
  }
  return $port
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_center {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $name"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Position along a Hilbert curve over an n x n grid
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

# Scan flops by clock. A synchronizer's first stage only ever precedes its
# own second stage, so that its output feeds that flop alone and no chain
# ends on it. The pair is one unit here. Placement repair may have put a
# buffer between the stages, which is followed.
proc flop_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm X]
    if {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)} [[$inst getMaster] getName]] && [$output getNet] ne "NULL"} {
      lappend loads {*}[flop_loads [$output getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set second_stages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL" || ![regexp {(^|\.)stage1\$} [$inst getName]]} {
    continue
  }
  set loads [flop_loads [[$inst findITerm Q] getNet]]
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} {
    utl::error FLW 31 "synchronizer stage [$inst getName] does not feed one scan flop alone"
  }
  dict set second_stages [$inst getName] [$load getInst]
}
set paired {}
dict for {first second} $second_stages {
  dict set paired [$second getName] 1
}

set units {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm GCLK] ne "NULL" || [dict exists $paired [$inst getName]]} {
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock ni $scan_chain_clocks} {
    utl::error FLW 32 "scan flop [$inst getName] is clocked by '$clock', which has no chain"
  }
  if {[dict exists $second_stages [$inst getName]]} {
    set second [dict get $second_stages [$inst getName]]
    if {[clock_port [[$second findITerm CLK] getNet]] ne $clock} {
      utl::error FLW 33 "synchronizer [$inst getName] has stages on two clocks"
    }
    set members [list $inst $second]
  } else {
    set members [list $inst]
  }
  dict lappend units $clock [list {*}[center_of $inst] $members]
}

# Chains of a clock take equal shares of its flops along a Hilbert curve,
# which keeps each share compact.
set die [$block getDieArea]
set grid 1024
set cell_size [expr {max([$die dx], [$die dy]) / double($grid) + 1}]
set chains {}
dict for {clock members} $units {
  set chain_indices [lsearch -all $scan_chain_clocks $clock]
  set ranked {}
  set flop_count 0
  foreach unit $members {
    lassign $unit x y flops
    lappend ranked [list [hilbert_index $grid [expr {int($x / $cell_size)}] [expr {int($y / $cell_size)}]] $unit]
    incr flop_count [llength $flops]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set share_count [llength $chain_indices]
  set taken 0
  set share 0
  foreach entry $ranked {
    set unit [lindex $entry 1]
    dict lappend chains [lindex $chain_indices $share] $unit
    incr taken [llength [lindex $unit 2]]
    if {$share < $share_count - 1 && $taken >= round(double($flop_count) * ($share + 1) / $share_count)} {
      incr share
    }
  }
}

# Nearest-neighbour order from a start point, with the candidates in bins
proc nearest_neighbour_order {members start_x start_y bin_size} {
  set bins {}
  set index 0
  foreach unit $members {
    lassign $unit x y
    dict lappend bins "[expr {$x / $bin_size}],[expr {$y / $bin_size}]" $index
    incr index
  }
  set used [lrepeat [llength $members] 0]
  set order {}
  set x $start_x
  set y $start_y
  set remaining [llength $members]
  while {$remaining} {
    set bin_x [expr {$x / $bin_size}]
    set bin_y [expr {$y / $bin_size}]
    set best -1
    set best_distance 0
    for {set ring 0} {$best < 0 || $best_distance > ($ring - 1) * $bin_size} {incr ring} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        for {set dy -$ring} {$dy <= $ring} {incr dy} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set key "[expr {$bin_x + $dx}],[expr {$bin_y + $dy}]"
          if {![dict exists $bins $key]} {
            continue
          }
          set kept {}
          foreach candidate [dict get $bins $key] {
            if {[lindex $used $candidate]} {
              continue
            }
            lappend kept $candidate
            lassign [lindex $members $candidate] candidate_x candidate_y
            set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
            if {$best < 0 || $distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
          dict set bins $key $kept
        }
      }
    }
    lset used $best 1
    lappend order [lindex $members $best]
    lassign [lindex $members $best] x y
    incr remaining -1
  }
  return $order
}

proc place_buffer {name master_name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch: scan_in[i] through a buffer to the first flop, each flop's Q to the
# next one's SCD, and the last Q through a buffer in place of the tie cell on
# scan_out[i]
set scan_enable [$block findNet scan_en]
set file [open $report_dir/scan_chains.txt w]
puts $file "chain clock flops wire_um first last"
dict for {chain members} [lsort -stride 2 -integer -index 0 $chains] {
  set clock [lindex $scan_chain_clocks $chain]
  # The walk starts at scan_out and is then reversed, so that the long wire
  # from the south edge is on scan_in, which is live in shift mode only.
  lassign [port_center scan_out\[$chain\]] x y
  set order [lreverse [nearest_neighbour_order $members $x $y [expr {40 * $dbu}]]]
  lassign [port_center scan_in\[$chain\]] x y

  set input_net [[$block findBTerm scan_in\[$chain\]] getNet]
  set buffer [place_buffer scan_in_buffer_$chain $scan_buffer $x [expr {$y + 2 * $dbu}]]
  [$buffer findITerm A] connect $input_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous

  set length 0
  set wire 0
  set last_x $x
  set last_y $y
  foreach unit $order {
    lassign $unit unit_x unit_y flops
    set wire [expr {$wire + abs($unit_x - $last_x) + abs($unit_y - $last_y)}]
    set last_x $unit_x
    set last_y $unit_y
    foreach flop $flops {
      foreach pin {SCD SCE} {
        set iterm [$flop findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
      }
      if {[dict exists $paired [$flop getName]]} {
        set previous [[$flop findITerm D] getNet]
      }
      [$flop findITerm SCD] connect $previous
      [$flop findITerm SCE] connect $scan_enable
      set previous [[$flop findITerm Q] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block scan_q_[$flop getName]]
        [$flop findITerm Q] connect $previous
      }
      incr length
    }
  }

  set output_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set tie [driver_of $output_net]
  if {$tie ne ""} {
    if {[[[$tie getInst] getMaster] getName] ne $tie_cell} {
      utl::error FLW 34 "scan_out\[$chain\] is driven by [[$tie getInst] getName], not by a tie cell"
    }
    odb::dbInst_destroy [$tie getInst]
  }
  lassign [port_center scan_out\[$chain\]] x y
  set buffer [place_buffer scan_out_buffer_$chain $scan_buffer $x [expr {$y + 2 * $dbu}]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $output_net
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set first [lindex $order 0 2 0]
  set last [lindex $order end 2 end]
  puts $file [format "%d %s %d %.0f %s %s" $chain $clock $length [expr {double($wire) / $dbu}] [$first getName] [$last getName]]
  puts [format "chain %d on %s: %d flops, %.0f um" $chain $clock $length [expr {double($wire) / $dbu}]]
}
close $file

# The enable reaches every scan flop now and needs a buffer tree
estimate_parasitics -placement
repair_design_with_test_pins

move_out_of_blockages
set_placement_padding -masters $tie_cell -left 1 -right 1
detailed_placement
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_slow_timing 4_scan
report_corners 4_scan
write_stage 4_scan
