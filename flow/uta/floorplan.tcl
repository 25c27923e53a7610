# uta: L-shaped outline, macros, blockages and pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set site_object [$lib findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Areas after scan replacement
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set sram_master [[ord::get_db] findMaster $sram]
set macro_width [expr {double([$sram_master getWidth]) / $dbu}]
set macro_height [expr {double([$sram_master getHeight]) / $dbu}]

# Taps fill a fixed share of every row, one tap for each 2 x tap_distance.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_share [expr {double([$tap_master getWidth]) / $dbu / (2.0 * $tap_distance)}]
set l_area [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# The width follows the context row along the south side plus the strip east
# of it, and the height gives the L its area.
set column_x0 [snap_up $core_margin $site_width]
set column_x1 [expr {$column_x0 + $macro_width}]
set row_x0 [snap_up [expr {$column_x1 + $macro_channel}] $site_width]
set row_pitch [snap_up [expr {$macro_width + $macro_channel}] $site_width]
set row_x1 [expr {$row_x0 + 3 * $row_pitch + $macro_width}]
set derived_width [snap_up [expr {$row_x1 + $east_strip}] $site_width]
set derived_height [snap_up [expr {$l_area / ((1.0 - $notch_share) * $derived_width)}] $row_height]
set derived_notch_x0 [snap_down [expr {$derived_width * (1.0 - sqrt($notch_share))}] $site_width]
set derived_notch_y0 [snap_down [expr {$derived_height * (1.0 - sqrt($notch_share))}] $row_height]

# The outline is frozen, and the macros must still fit its width.
set width $die_width
set height $die_height
set notch_x0 $frozen_notch_x0
set notch_y0 $frozen_notch_y0
if {$row_x1 + $east_strip > $width + 1e-6} {
  utl::error FLW 15 "the macro row and east strip ([format %.2f [expr {$row_x1 + $east_strip}]] um) are wider than the frozen outline ([format %.2f $width] um)"
}

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $site
make_tracks

# Notch: no rows, and no placement or routing on any layer. The grid
# generator keeps its straps about 5 um off the notch, so the two rows under
# it stop at the notch as well, or their rails would float. The rows end
# three sites short of the notch edge, which lies off the met1 track grid.
# Cells against it got vias on the last track, whose met1 came 0.085 um
# from the obstruction, and the router could not clear them.
set rows_cut_from [expr {$notch_y0 - 2 * $row_height}]
set rows_end [expr {$notch_x0 - 3 * $site_width}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y < [to_dbu $rows_cut_from]} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set count [expr {([to_dbu $rows_end] - $x) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object $x $y $orient HORIZONTAL $count $spacing
}
set notch [list $notch_x0 $notch_y0 $width $height]
create_blockage -region $notch
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $notch {to_dbu $value}]
  }
}

# Macros. Each top edge lies 0.8 um above a multiple of 6.9 um, the offset
# that the sign-off guide's closing notes (sky130hd at size) report as
# routable for these SRAMs.
proc macro_bottom {lowest} {
  global macro_height macro_top_pitch macro_top_offset
  set top [snap_up [expr {$lowest + $macro_height - $macro_top_offset}] $macro_top_pitch]
  return [expr {$top + $macro_top_offset - $macro_height}]
}

proc find_macro {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 10 "macro $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Hard halos of half a channel, so that neighbours keep a whole channel free
# of cells. A side given as 0 gets none. Next to the macro each halo leaves
# a band with rows, where the driver of every SRAM input and the first cell
# of every read output are placed at their pins (sram_pins.tcl). The bands
# on the west and east sides are wider than a row piece needs for its tap.
set pin_band_depth 9.5
set pin_band_width 16.0

proc place_sram {pattern x y orient {halo {}}} {
  global macro_width macro_height macro_channel pin_band_depth pin_band_width
  set name [find_macro $pattern]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  if {$halo eq ""} {
    set halo [lrepeat 4 [expr {$macro_channel / 2.0}]]
  }
  lassign $halo left bottom right top
  set x1 [expr {$x + $macro_width}]
  set y1 [expr {$y + $macro_height}]
  set outer_x0 [expr {$x - $left}]
  set outer_y0 [expr {$y - $bottom}]
  set outer_x1 [expr {$x1 + $right}]
  set outer_y1 [expr {$y1 + $top}]
  create_blockage -region [list $x $y $x1 $y1]
  if {$bottom > 0} {
    create_blockage -region [list $outer_x0 $outer_y0 $outer_x1 [expr {$y - $pin_band_depth}]]
  }
  if {$top > 0} {
    create_blockage -region [list $outer_x0 [expr {$y1 + $pin_band_depth}] $outer_x1 $outer_y1]
  }
  if {$left > 0} {
    create_blockage -region [list $outer_x0 $outer_y0 [expr {$x - $pin_band_width}] $outer_y1]
  }
  if {$right > 0} {
    create_blockage -region [list [expr {$x1 + $pin_band_width}] $outer_y0 $outer_x1 $outer_y1]
  }
  return $name
}

# Context lanes 0 and 1 stand in a column on the west side. Bank 0 is R0 and
# bank 1 above it MX, so that their read ports face each other across a
# channel that holds the lane's bank mux and read register. That channel is
# left open, since the legalizer places nothing under a partial blockage.
set half [expr {$macro_channel / 2.0}]
set y [macro_bottom $macro_channel]
foreach lane {0 1} {
  place_sram *u_ram_lane${lane}_bank0* $column_x0 $y R0 [list $half $half $half 0]
  set read_channel_y0 [expr {$y + $macro_height}]
  set y [macro_bottom [expr {$read_channel_y0 + $macro_channel}]]
  place_sram *u_ram_lane${lane}_bank1* $column_x0 $y MX [list $half 0 $half $half]
  set column_top [expr {$y + $macro_height}]
  set y [macro_bottom [expr {$column_top + $macro_channel}]]
}

# Lanes 2 and 3 stand in a row along the south side, R0, read ports north
# into the logic and write ports on the channel along the south edge.
set row_y0 [macro_bottom $macro_channel]
set x $row_x0
foreach lane {2 3} {
  foreach bank {0 1} {
    place_sram *u_ram_lane${lane}_bank${bank}* $x $row_y0 R0
    set x [expr {$x + $row_pitch}]
  }
}
set row_top [expr {$row_y0 + $macro_height}]

# Record buffer above the east end of the row, midway up to the notch, MX so
# that the read ports face the record writer in the south-east strip.
set record_y0 [macro_bottom [expr {$row_top + ($notch_y0 - $row_top - $macro_height) / 2.0}]]
set record_x1 [expr {$row_x1 - $macro_width}]
set record_x0 [expr {$record_x1 - $row_pitch}]
place_sram *u_ram_word0* $record_x0 $record_y0 MX
place_sram *u_ram_word1* $record_x1 $record_y0 MX
set record_top [expr {$record_y0 + $macro_height}]

# Edge margins, and the write channel under the south row, short of the
# pin bands
create_blockage -region [list 0 0 [expr {$column_x0 - $pin_band_width}] $column_top]
create_blockage -region [list 0 0 [expr {$row_x1 + $half}] [expr {$row_y0 - $pin_band_depth}]]

if {$column_top + $macro_channel > $height - $core_margin} {
  utl::error FLW 11 "the context column ([format %.1f $column_top] um) leaves no room under the top edge ([format %.1f $height] um)"
}
if {$record_y0 - $row_top < 2 * $macro_channel || $notch_y0 - $record_top < 2 * $macro_channel} {
  utl::error FLW 12 "the record macros don't fit between the row ([format %.1f $row_top] um) and the notch ([format %.1f $notch_y0] um)"
}

# Pins
proc ports_matching {patterns} {
  global block
  set names {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] eq "SIGNAL" && $name ni $names} {
        if {![regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
          set base $name
          set index -1
        }
        lappend bits [list $base $index $name]
      }
    }
    foreach bit [lsort -index 1 -integer [lsort -index 0 $bits]] {
      lappend names [lindex $bit 2]
    }
  }
  if {![llength $names]} {
    utl::error FLW 13 "no port matches $patterns"
  }
  return $names
}

# Spread the ports evenly from one point to another along an edge.
proc place_ports {names layer_name x0 y0 x1 y1 {on_die 1}} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set pin_width [expr {2.0 * [$layer getWidth] / $dbu}]
  set pin_length 1.0
  set count [llength $names]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set size [expr {$vertical ? [list $pin_width $pin_length] : [list $pin_length $pin_width]}]
  set options [expr {$on_die ? "-force_to_die_boundary" : ""}]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $share}]
    set y [expr {$y0 + ($y1 - $y0) * $share}]
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location [list $x $y] -pin_size $size {*}$options
  }
}

# Channel inputs on the west edge above the context column
set channel_ports [ports_matching {ch0_* ch1_*}]
place_ports $channel_ports $pin_layer_horizontal 0 [expr {$column_top + $macro_channel}] 0 [expr {$height - $core_margin}]

# GATE grants on the notch's south edge and gate_time on its west edge. The
# pins lie just inside the L, against the notch's routing obstruction.
set grant_ports [ports_matching {gate_valid gate_llid* gate_start* gate_length*}]
set pin_inset 0.5
place_ports $grant_ports $pin_layer_vertical [expr {$notch_x0 + $half}] [expr {$notch_y0 - $pin_inset}] \
  [expr {$width - $core_margin}] [expr {$notch_y0 - $pin_inset}] 0
place_ports [ports_matching {gate_time*}] $pin_layer_horizontal [expr {$notch_x0 - $pin_inset}] [expr {$notch_y0 + $half}] \
  [expr {$notch_x0 - $pin_inset}] [expr {$height - $core_margin}] 0

# Record stream, AHB-Lite, interrupt, clocks, resets and scan on the south
# edge east of the context row
set south_ports [ports_matching {rec_* hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* irq
  core_clk core_rst_n fabric_clk fabric_rst_n scan_en test_mode scan_in* scan_out*}]
place_ports $south_ports $pin_layer_vertical [expr {$row_x1 + $half}] 0 [expr {$width - $core_margin}] 0

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && ![llength [$bterm getBPins]]} {
    utl::error FLW 14 "port [$bterm getName] has no pin"
  }
}

# Sizes for the documents
set notch_area [expr {($width - $notch_x0) * ($height - $notch_y0)}]
set box_area [expr {$width * $height}]
set file [open $report_dir/floorplan.txt w]
puts $file [format "cell_area_um2 %.0f" $cell_area]
puts $file [format "macro_area_um2 %.0f" $macro_area]
puts $file [format "tap_share %.4f" $tap_share]
puts $file [format "box_um %.2f x %.2f" $width $height]
puts $file [format "derived_box_um %.2f x %.2f, notch at %.2f %.2f" $derived_width $derived_height $derived_notch_x0 $derived_notch_y0]
puts $file [format "notch_um %.2f x %.2f at %.2f %.2f" [expr {$width - $notch_x0}] [expr {$height - $notch_y0}] $notch_x0 $notch_y0]
puts $file [format "notch_share %.3f" [expr {$notch_area / $box_area}]]
puts $file [format "l_area_mm2 %.3f" [expr {($box_area - $notch_area) / 1e6}]]
puts $file [format "column_top_um %.2f" $column_top]
puts $file [format "row_um %.2f to %.2f, top %.2f" $row_x0 $row_x1 $row_top]
puts $file [format "record_um %.2f to %.2f" $record_y0 $record_top]
close $file
