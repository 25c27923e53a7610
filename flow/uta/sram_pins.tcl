# uta: a driver at every SRAM input and a buffer at every read output

# Write nets used to cross the empty halo to the macro pins, where no diode
# or repair buffer could stand, and read outputs (27.6 fF at most) drove
# their whole route to the capture cells. Each pin now gets a cell in the
# pin band beside it, fixed for global placement. The clock pins are left
# to the clock tree. The cells are not marked dont_touch, since timing-driven
# placement then stops on their nets (RSZ-3006).
set sram_input_buffer sky130_fd_sc_hd__buf_4
set sram_output_buffer sky130_fd_sc_hd__buf_8
set sram_output_pins dout1*
set sram_skipped_pins {clk0 clk1 dout0*}
set pin_gap 1.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Free sites, as occupied spans per row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getSpacing] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc site_is_free {row x width} {
  global occupied
  lassign $row row_x0 row_y0 row_x1
  if {$x < $row_x0 || $x + $width > $row_x1} {
    return 0
  }
  if {[dict exists $occupied $row_y0]} {
    foreach span [dict get $occupied $row_y0] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        return 0
      }
    }
  }
  return 1
}

# The nearest free spot to (x, y) among the rows that lie wholly inside
# box, rows nearest the pin first, then sites nearest x. The cell's
# lower-left corner and the row's orientation are returned.
proc free_spot {box x y width} {
  global rows
  lassign $box box_x0 box_y0 box_x1 box_y1
  set candidates {}
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1 row_y1 spacing
    if {$row_y0 < $box_y0 || $row_y1 > $box_y1 || $row_x1 <= $box_x0 || $row_x0 >= $box_x1} {
      continue
    }
    lappend candidates [list [expr {abs(($row_y0 + $row_y1) / 2 - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    lassign $row row_x0 row_y0 row_x1 row_y1 spacing orient
    set start [expr {$row_x0 + round(double($x - $width / 2 - $row_x0) / $spacing) * $spacing}]
    for {set step 0} {$step < 40} {incr step} {
      foreach offset [list $step [expr {-$step}]] {
        set spot_x [expr {$start + $offset * $spacing}]
        if {$spot_x >= $box_x0 && $spot_x + $width <= $box_x1 && [site_is_free $row $spot_x $width]} {
          return [list $spot_x $row_y0 $orient]
        }
      }
    }
  }
  return {}
}

proc skipped_pin {name} {
  global sram_skipped_pins
  foreach pattern $sram_skipped_pins {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# A pin held by a tie cell needs no driver.
proc tied_net {net} {
  global tie_cell
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tie_cell} {
      return 1
    }
  }
  return 0
}

set band_depth [expr {round($pin_band_depth * $dbu)}]
set band_width [expr {round($pin_band_width * $dbu)}]
set gap [expr {round($pin_gap * $dbu)}]
set added 0
set unplaced {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set macro_x0 [$macro xMin]
  set macro_y0 [$macro yMin]
  set macro_x1 [$macro xMax]
  set macro_y1 [$macro yMax]
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [skipped_pin $pin_name]} {
      continue
    }
    if {[tied_net $net]} {
      continue
    }
    set output [string match $sram_output_pins $pin_name]
    if {!$output && [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set master [[ord::get_db] findMaster [expr {$output ? $sram_output_buffer : $sram_input_buffer}]]
    set width [$master getWidth]

    # The band on the edge that the pin shape touches
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [expr {$y - $macro_y0}] [expr {$macro_y1 - $y}] [expr {$x - $macro_x0}] [expr {$macro_x1 - $x}]]
    set edge [lindex {south north west east} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
    switch $edge {
      south {set band [list [expr {$macro_x0 - $band_width}] [expr {$macro_y0 - $band_depth}] [expr {$macro_x1 + $band_width}] [expr {$macro_y0 - $gap}]]}
      north {set band [list [expr {$macro_x0 - $band_width}] [expr {$macro_y1 + $gap}] [expr {$macro_x1 + $band_width}] [expr {$macro_y1 + $band_depth}]]}
      west {set band [list [expr {$macro_x0 - $band_width}] [expr {$macro_y0 - $band_depth}] [expr {$macro_x0 - $gap}] [expr {$macro_y1 + $band_depth}]]}
      east {set band [list [expr {$macro_x1 + $gap}] [expr {$macro_y0 - $band_depth}] [expr {$macro_x1 + $band_width}] [expr {$macro_y1 + $band_depth}]]}
    }
    set target_x [expr {$edge eq "west" ? $macro_x0 - $gap - $width / 2 : ($edge eq "east" ? $macro_x1 + $gap + $width / 2 : $x)}]
    set spot [free_spot $band $target_x $y $width]
    if {$spot eq ""} {
      lappend unplaced "[$inst getName]/$pin_name"
      continue
    }

    # The new net takes the side at the pin.
    set suffix [format %04d [incr added]]
    set buffer [odb::dbInst_create $block $master sram_pin_buffer_$suffix]
    set pin_net [odb::dbNet_create $block sram_pin_net_$suffix]
    $iterm disconnect
    $iterm connect $pin_net
    if {$output} {
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
    } else {
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $pin_net
    }
    lassign $spot spot_x spot_y orient
    $buffer setOrient $orient
    $buffer setLocation $spot_x $spot_y
    $buffer setPlacementStatus FIRM
    dict lappend occupied $spot_y [list $spot_x [expr {$spot_x + $width}]]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 16 "[llength $unplaced] SRAM pins found no site in their band, the first [lindex $unplaced 0]"
}
puts "sram_pins: $added pin buffers placed"
