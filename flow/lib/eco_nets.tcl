# Nets of a routed database with their driving pins, for scripts/eco_cones.py
source flow/lib/common.tcl
read_views
read_db $::env(ECO_START)

# The database escapes brackets in names, the synthesized netlist does not
set file [open $::env(ECO_NETS) w]
foreach net [[ord::get_db_block] getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      puts $file "[string map {\\[ [ \\] ]} [$net getName]] [string map {\\[ [ \\] ]} $driver]"
      break
    }
  }
}
close $file
