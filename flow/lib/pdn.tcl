# Power grid stage: met1 rails, met4 and met5 straps, macros joined on met5
source flow/lib/common.tcl
load_stage $build_dir/2_floorplan.odb

set block [ord::get_db_block]

# Supply nets. The kit's cells use VPWR and VGND, the SRAMs vccd1 and vssd1.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid. Straps of both nets alternate at half the pitch, and every met5
# strap is centred on a multiple of 6.9 um, the grid of the macros' top edges.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch \
  -offset [expr {$met4_pitch / 4.0}] -spacing [expr {$met4_pitch / 2.0 - $strap_width}]
add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch \
  -offset [expr {$met5_pitch / 2.0}] -spacing [expr {$met5_pitch / 2.0 - $strap_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAMs: their met4 supply bars take vias from the met5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Block supply pins at both ends of every met5 strap: on the west edge, and on
# the east edge or where the strap stops at the notch. Feeding the straps only
# there lets the drop analysis see the drop along them.
set met5 [[ord::get_db_tech] findLayer met5]
foreach net_name [list $power_net $ground_net] {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  set ends 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $met5 || [$box isVia]} {
        continue
      }
      set y1 [$box yMin]
      set y2 [$box yMax]
      set strap_length [expr {[$box xMax] - [$box xMin]}]
      if {$strap_length <= $y2 - $y1} {
        continue
      }
      foreach x1 [list [$box xMin] [expr {[$box xMax] - ($y2 - $y1)}]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $met5 $x1 $y1 [expr {$x1 + $y2 - $y1}] $y2
        $bpin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "$net_name: $ends supply pins on met5 strap ends"
}

foreach net_name [list $power_net $ground_net] {
  check_power_grid -net $net_name -error_file $report_dir/grid_$net_name.txt
}
write_stage 2_pdn
