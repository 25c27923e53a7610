# Clock insertion delay and skew of the final database at one corner (CORNER: slow or fast), func mode
source flow/lib/common.tcl
source flow/lib/parasitics.tcl
set ::clock_tree_built 1
set corner $::env(CORNER)
set corner_name [expr {$corner eq "fast" ? $fast_corner : $slow_corner}]

read_lef $tech_lef
read_lef $cell_lef
dict for {name views} $memories {
  read_lef [dict get $views run_lef]
}
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
dict for {name views} $memories {
  read_liberty [dict get $views run_lib]
}
read_db $build_dir/6_final.odb
read_parasitics $build_dir/6_final_$corner.spef
read_constraints $sdc

# The OCV derates would stretch every arrival by 5%, so they go. Arrivals
# are searched on demand only.
unset_timing_derate
sta::find_timing_cmd 1

# Every clock pin of a register or SRAM is on one of the two clocks.
set counted 0
foreach clock {core_clk fabric_clk} {
  incr counted [llength [all_registers -clock $clock -clock_pins]]
}
set clock_pins [llength [all_registers -clock_pins]]
if {$counted != $clock_pins} {
  utl::error FLW 90 "$clock_pins register clock pins, $counted of them on core_clk or fabric_clk"
}

# Rising-edge arrivals by clock and kind of sink
set lines [list "# Clock insertion at $corner_name in func mode, from 6_final.odb with 6_final_$corner.spef" \
  "# Written by flow/lib/clock_report.tcl. Rising-edge arrivals in ns, without OCV derates." \
  [format "%-11s %-10s %6s %8s %8s %8s %8s" clock sinks pins min mean max skew]]
foreach clock {core_clk fabric_clk} {
  set sinks [dict create registers {} SRAMs {} all {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || [string match -nocase *inf* $time]} {
      utl::error FLW 91 "$clock has no arrival at [get_full_name $pin]"
    }
    set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $sram ? "SRAMs" : "registers"}]
    dict lappend sinks $kind $time
    dict lappend sinks all $time
  }
  if {![llength [dict get $sinks registers]]} {
    utl::error FLW 92 "$clock reaches no register"
  }
  dict for {kind times} $sinks {
    if {![llength $times]} {
      lappend lines [format "%-11s %-10s %6d %8s %8s %8s %8s" $clock $kind 0 - - - -]
      continue
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines [format "%-11s %-10s %6d %8.3f %8.3f %8.3f %8.3f" $clock $kind [llength $times] $low $mean $high [expr {$high - $low}]]
  }
}

set channel [open $report_dir/clock_insertion_$corner.txt w]
puts $channel [join $lines "\n"]
close $channel
puts [join $lines "\n"]
