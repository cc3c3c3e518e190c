source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps and mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 21.6 -offset 5.4
# straps over 1 um wide need 1 um between them along a long run
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.2 -pitch 10.8 -offset 10.8
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.2 -pitch 43.2 -offset 10.8
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays above M6 break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partition supply pins
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set pipe_master [[ord::get_db] findMaster $block_master]
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $pipe_master && [$inst getOrient] ne "R0"} {
    error "[$inst getName] is not placed R0, which the pin-aligned partition straps assume"
  }
}
foreach net {VDD VSS} {
  set centers {}
  set bottom {}
  set top {}
  foreach mpin [[$pipe_master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend bottom [$box yMin]
      lappend top [$box yMax]
    }
  }
  set centers [lsort -real $centers]
  set pin_x($net) [lindex $centers 0]
  set pin_pitch [expr {[lindex $centers 1] - [lindex $centers 0]}]
  set pin_middle [expr {([tcl::mathfunc::min {*}$bottom] + [tcl::mathfunc::max {*}$top]) / 2.0 / $micron}]
}
set pipe_height [expr {[$pipe_master getHeight] / double($micron)}]
set pin_pair [expr {($pin_x(VDD) + $pin_x(VSS)) / 2}]
set first_pin [expr {$pin_x(VSS) < $pin_x(VDD) ? "GROUND" : "POWER"}]

# The static drop analysis draws a block's whole current at the middle of its
# supply pins, so the M6 and M8 pairs straddle that line and an M7 pair stands
# over every pin pair. The background M6 straps serve the current that the
# partition really draws elsewhere.
define_pdn_grid -name pipes -macro -cells $block_master -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid pipes -layer M6 -width 0.288 -spacing 0.096 -pitch $pipe_height \
  -offset [expr {$pin_middle - 0.192}]
add_pdn_stripe -grid pipes -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid pipes -layer M7 -width 0.288 -spacing 0.096 -pitch $pin_pitch \
  -offset [expr {$pin_pair - 0.192}] -starts_with $first_pin
add_pdn_stripe -grid pipes -layer M8 -width 1.6 -spacing 1.2 -pitch 6.0 \
  -offset [expr {fmod($pin_middle - 0.8, 6.0)}]
add_pdn_connect -grid pipes -layers {M5 M6}
# a single cut column across the narrow M7 straps keeps the V6 spacing
add_pdn_connect -grid pipes -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid pipes -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid pipes -layers {M8 M9} -cut_pitch {0.114 0.114}

# queue macros
set ram_master [[ord::get_db] findMaster [lindex $macro_masters 0]]
set left {}
set right {}
foreach mpin [[$ram_master findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    lappend left [$box xMin]
    lappend right [$box xMax]
  }
}
set ram_middle [expr {([tcl::mathfunc::min {*}$left] + [tcl::mathfunc::max {*}$right]) / 2.0 / $micron}]
set ram_width [expr {[$ram_master getWidth] / double($micron)}]

# M5 and M7 pairs over the middle of the M4 supply pins
define_pdn_grid -name queues -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid queues -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid queues -layer M5 -width 0.408 -spacing 0.072 -pitch $ram_width \
  -offset [expr {$ram_middle - 0.24}]
add_pdn_stripe -grid queues -layer M7 -width 0.544 -spacing 0.096 -pitch $ram_width \
  -offset [expr {$ram_middle - 0.32}]
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid queues -layers {M7 M8} -cut_pitch {0.08 0.08}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

save_stage 2_6_pdn
