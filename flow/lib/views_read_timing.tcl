# OpenSTA reads the hand-off timing views at one corner (CORNER: slow or fast)
source flow/$::env(BLOCK)/setup.tcl
source flow/lib/parasitics.tcl
set handoff_dir $build_dir/handoff
set corner $::env(CORNER)
set corner_name [expr {$corner eq "fast" ? $fast_corner : $slow_corner}]

# A read that warns stops the session, as one that fails does.
proc read_cleanly {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
  if {[llength $warnings]} {
    error "[lindex $args end] warned: [lindex $warnings 0] ([llength $warnings] in all)"
  }
}

read_cleanly read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner_name.lib
dict for {name views} $memories {
  read_cleanly read_liberty [dict get $views run_lib]
}
read_cleanly read_liberty $handoff_dir/uta_$corner_name.lib

read_cleanly read_verilog $handoff_dir/uta.v
read_cleanly link_design uta
read_parasitics $handoff_dir/uta_$corner.spef
foreach mode {func shift} {
  read_cleanly read_sdc -mode $mode $handoff_dir/uta_$mode.sdc
}

# The netlist with supply pins, linked in place of the one above
read_cleanly read_verilog $handoff_dir/uta_power.v
read_cleanly link_design uta
puts "timing views read at $corner_name: uta_$corner_name.lib, uta.v, uta_$corner.spef, uta_func.sdc, uta_shift.sdc, uta_power.v"
