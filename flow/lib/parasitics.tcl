# SPEF reading for OpenSTA and OpenROAD sessions

# A SPEF that warns (a net it can't find, a line it can't parse) leaves
# wires without parasitics, and one cut short at a net boundary reads
# without a word, so both stop the session. Tie cells, unused SRAM outputs
# and unused inputs drive no wire and are the only drivers left without.
proc read_parasitics {spef} {
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} result]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error $result
  }
  set warnings [regexp -all -inline -line {^(?:Warning|\[WARNING).*$} $messages]
  if {[llength $warnings]} {
    error "$spef warned: [lindex $warnings 0] ([llength $warnings] in all)"
  }

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set names [lmap line [regexp -all -inline -line {^ \S+$} $report] {string trim $line}]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $report -> whole partial]
      || [llength $names] != $whole + $partial} {
    error "$spef: the annotation report does not parse"
  }
  set missing {}
  foreach name $names {
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      error "$spef: the annotation report names $name, which is no pin or port"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "$spef: [llength $missing] driven nets without parasitics, the first from [lindex $missing 0]"
  }
}
