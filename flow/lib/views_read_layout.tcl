# OpenROAD reads the hand-off abstract with the kit's LEFs, then the DEF
source flow/$::env(BLOCK)/setup.tcl
set handoff_dir $build_dir/handoff

# A read that warns stops the session, as one that fails does.
proc read_cleanly {args} {
  utl::teeStringBegin
  {*}$args
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]
  if {[llength $warnings]} {
    utl::error FLW 80 "[lindex $args end] warned: [lindex $warnings 0] ([llength $warnings] in all)"
  }
}

read_cleanly read_lef $tech_lef
read_cleanly read_lef $cell_lef
dict for {name views} $memories {
  read_cleanly read_lef [dict get $views run_lef]
}
read_cleanly read_lef $handoff_dir/uta.lef
read_cleanly read_def $handoff_dir/uta.def
puts "layout views read: uta.lef, uta.def"
