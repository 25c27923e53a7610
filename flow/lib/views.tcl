# Hand-off views of the final database, one kind per session (VIEW: abstract, shift, slow or fast)
source flow/lib/backend.tcl
set ::clock_tree_built 1

set view $::env(VIEW)
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# Liberty views see one corner only. With both loaded, the fast view takes
# the slow clock-to-output, which hides hold misses at the top.
read_lef $tech_lef
read_lef $cell_lef
dict for {name views} $memories {
  read_lef [dict get $views run_lef]
}
set corner [expr {$view eq "fast" ? $fast_corner : $slow_corner}]
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
dict for {macro views} $memories {
  read_liberty [dict get $views run_lib]
}
read_db $build_dir/6_final.odb
apply_dont_use

# The SDC of a mode as the tool resolved it: port delays against a fixed
# reference pin, and no file or variable of the flow
proc write_mode_sdc {mode} {
  global handoff_dir
  set file $handoff_dir/uta_$mode.sdc
  write_sdc -no_timestamp $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set channel [open $file w]
  puts $channel "# $mode mode of uta, written by flow/lib/views.tcl from constraints/$mode.sdc on the final database"
  puts -nonewline $channel $text
  close $channel
}

# The driving cell of each input would land in every arc of the model, so
# the views are timed from a copy of the SDC without it.
proc read_without_drivers {sdc copy} {
  set channel [open $sdc]
  set text [read $channel]
  close $channel
  set channel [open $copy w]
  puts $channel [regsub -all -line {^set_driving_cell .*$} $text {}]
  close $channel
  read_constraints $copy
}

switch $view {
  abstract {
    read_spef $build_dir/6_final_slow.spef
    read_constraints $sdc
    write_mode_sdc func
    foreach corner {slow fast} {
      file copy -force $build_dir/6_final_$corner.spef $handoff_dir/uta_$corner.spef
    }
    file copy -force $build_dir/6_final.def $handoff_dir/uta.def
    file copy -force $build_dir/6_final.gds $handoff_dir/uta.gds

    # The notch carries obstructions on every layer in the database. The
    # abstract leaves it free, so the GATE parser can stand in it, and draws
    # the L with obstructions over the rest of the box on every layer.
    # OVERLAP rectangles are the LEF way to give a rectilinear outline, but
    # the kit's technology LEF has no OVERLAP layer, and OpenROAD drops such
    # shapes with a warning (ODB-0176).
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set notch {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        odb::dbObstruction_destroy $obstruction
      }
    }
    if {$notch eq ""} {
      utl::error FLW 70 "no obstruction marks the notch"
    }
    set raw $handoff_dir/uta_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    # Obstructions that reach into the notch are cut back to the L, and the
    # bloated ones back to the outline.
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [lmap value $notch {expr {double($value) / $dbu}}] notch_x0 notch_y0 width height
    set channel [open $raw]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept {}
    foreach line $lines {
      if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        lappend kept $line
        continue
      }
      set x0 [expr {max($x0, 0.0)}]
      set y0 [expr {max($y0, 0.0)}]
      set x1 [expr {min($x1, $width)}]
      set y1 [expr {min($y1, $height)}]
      set line [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $y1]
      if {$x1 <= $notch_x0 || $y1 <= $notch_y0} {
        lappend kept $line
        continue
      }
      if {$y0 < $notch_y0} {
        lappend kept [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 $y0 $x1 $notch_y0]
      }
      if {$x0 < $notch_x0} {
        lappend kept [format "%sRECT %.3f %.3f %.3f %.3f ;" $indent $x0 [expr {max($y0, $notch_y0)}] $notch_x0 $y1]
      }
    }
    set channel [open $handoff_dir/uta.lef w]
    puts $channel "# Abstract of the final database, written by flow/lib/views.tcl"
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    file delete $raw

    # Both netlists leave out taps and fill, which have no logic and no
    # Liberty view.
    foreach inst [$block getInsts] {
      if {[regexp {__(fill|tapvpwrvgnd)_} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    write_verilog $handoff_dir/uta.v
    write_verilog -include_pwr_gnd $handoff_dir/uta_power.v
  }
  shift {
    read_spef $build_dir/6_final_slow.spef
    read_constraints constraints/shift.sdc
    write_mode_sdc shift
  }
  slow -
  fast {
    read_spef $build_dir/6_final_$view.spef
    read_without_drivers $sdc $build_dir/func_no_drivers_$view.sdc
    write_timing_model -library_name uta_$corner -cell_name uta $handoff_dir/uta_$corner.lib
  }
  default {
    utl::error FLW 71 "unknown view $view"
  }
}
