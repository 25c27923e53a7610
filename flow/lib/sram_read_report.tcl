# Read outputs of the SRAMs on the final database at ss: the largest dout1
# load and the dout1 paths with the least setup slack
source flow/lib/backend.tcl
set ::clock_tree_built 1
load_backend_stage $build_dir/6_final.odb
read_spef -corner slow $build_dir/6_final_slow.spef

set pins [get_pins -quiet *u_macro/dout1*]
if {![llength $pins]} {
  utl::error FLW 85 "no SRAM dout1 pin found"
}
set worst_load 0.0
set worst_pin ""
set counted 0
foreach pin $pins {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  sta::redirect_string_begin
  report_net -digits 4 -corner slow [get_full_name $net]
  set text [sta::redirect_string_end]
  if {![regexp {Total capacitance:\s+([\d.]+)(?:-([\d.]+))?} $text -> low high]} {
    utl::error FLW 86 "no capacitance reported for [get_full_name $net]"
  }
  set load [expr {$high ne "" ? $high : $low}]
  incr counted
  if {$load > $worst_load} {
    set worst_load $load
    set worst_pin [get_full_name $pin]
  }
}

set file [open $report_dir/sram_read.txt w]
puts $file [format "dout1 pins %d, largest load %.1f fF at %s (ss, extracted)" $counted [expr {$worst_load * 1000}] $worst_pin]
close $file
report_checks -from $pins -scenes slow -path_delay max -format end -group_path_count 5 >> $report_dir/sram_read.txt
report_checks -from $pins -scenes slow -path_delay max -format full_clock_expanded -fields {slew capacitance} >> $report_dir/sram_read.txt
puts [exec head -12 $report_dir/sram_read.txt]
