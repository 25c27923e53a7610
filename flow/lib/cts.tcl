# Clock tree stage: trees for both clocks, SRAM clocks on the register tree, repair at both corners
source flow/lib/backend.tcl
load_backend_stage $build_dir/4_scan.odb
estimate_parasitics -placement

set block [ord::get_db_block]

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers. Their clock pins leave the net until the register
# tree stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

set_placement_padding -masters $tie_cell -left 1 -right 1
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets

# Leaf nets of a clock that no gate stops: nets driven by a tree buffer that
# clock at least one flop, with only buffers up to the port
proc ungated_port {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[$driver getMTerm] getName] ne "X"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match *clk* [$net getName]]} {
    continue
  }
  set driver ""
  set clocks_flop 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
      set clocks_flop 1
    }
  }
  if {$driver eq "" || !$clocks_flop || ![string match *clkbuf* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set port [ungated_port $net]
  if {$port ne ""} {
    lassign [[$driver getInst] getLocation] x y
    dict lappend leaves $port [list $x $y $net]
  }
}

# Each SRAM clock pin joins the nearest such leaf of its own clock.
foreach entry $macro_clock_pins {
  lassign $entry iterm port
  if {![dict exists $leaves $port]} {
    utl::error FLW 40 "no ungated leaf of $port for [[$iterm getInst] getName]"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach leaf [dict get $leaves $port] {
    lassign $leaf x y net
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $iterm connect [lindex $best 1]
  puts [format "%s/%s on %s, %.0f um from its buffer" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [[lindex $best 1] getName] [expr {[lindex $best 0] / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# Port budgets now follow the tree
set ::clock_tree_built 1
read_constraints $sdc
constrain_scan_outputs
estimate_parasitics -placement
report_clock_skew -setup > $report_dir/5_cts.skew.txt
report_clock_skew -hold >> $report_dir/5_cts.skew.txt
report_corners 5_cts_before_repair

repair_timing -setup_margin $setup_margin -hold_margin $hold_margin -repair_tns 100

move_out_of_blockages
detailed_placement
check_placement -verbose

check_constraints
estimate_parasitics -placement
report_slow_timing 5_cts
report_corners 5_cts
report_design_area
write_stage 5_cts
