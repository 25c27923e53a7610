# Procedures shared by the stages after placement
source flow/lib/common.tcl
source flow/$::env(BLOCK)/clock.tcl

# func.sdc gives scan_out no budget, since the RTL ties it low. Once the
# chains are stitched each port follows a flop in functional use too, so it
# gets a quarter of its clock's period here to keep the endpoints constrained.
proc constrain_scan_outputs {} {
  global scan_chain_clocks
  set chain 0
  foreach clock $scan_chain_clocks {
    set port [get_ports scan_out\[$chain\]]
    set outside [at_mean_arrival $clock]
    set_output_delay {*}$outside -max [expr {[get_property [get_clocks $clock] period] / 4.0}] $port
    set_output_delay {*}$outside -min 0.0 $port
    incr chain
  }
}

proc load_backend_stage {odb} {
  load_stage $odb
  constrain_scan_outputs
  set_wire_estimates
}

# Setup and hold at both corners, with the design's electrical limits
proc report_corners {stage} {
  global report_dir
  set file $report_dir/$stage.corners.txt
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      set scene [sta::find_scene $corner]
      puts $channel [format "%s %s wns %.3f tns %.3f" $corner $kind \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
  close $channel
  report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance input_pin fanout} -format full_clock_expanded >> $file
  puts "$stage: [join [split [exec head -4 $file] \n] {, }]"
}
