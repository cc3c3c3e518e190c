source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]

# capture, under each partition
set placed {}
foreach inst [$block getInsts] {
  if {![string match $pipe_pattern [$inst getName]]} {
    continue
  }
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} {
      continue
    }
    set port [[lindex [$net getBTerms] 0] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin_row $port $edge_pin_layer south $x 0
    lappend placed $port
  }
}
puts "[llength $placed] ports placed under the partitions"

# egress, AXI and test, north edge, with clock and reset in the middle
set clock_pins {crst_n cclk aclk_phase}
set egress_west [concat egr_valid egr_ready egr_sop egr_eop [bus_bits egr_data 0 127]]
set egress_east [bus_bits egr_data 128 255]
set west [concat test_mode scan_en [bus_bits scan_in 0 15] [bus_bits scan_out 0 15] [port_names s_axil_*]]
set center [expr {[$die dx] / 2.0 / $dbu}]
set clock_x [expr {$center - $north_pitch}]
set egress_x [expr {$clock_x - [llength $egress_west] * $north_pitch}]
place_pin_row $clock_pins $edge_pin_layer north $clock_x $north_pitch
place_pin_row $egress_west $edge_pin_layer north $egress_x $north_pitch
place_pin_row $egress_east $edge_pin_layer north [expr {$clock_x + 3 * $north_pitch}] $north_pitch
place_pin_row $west $edge_pin_layer north [expr {$egress_x - ([llength $west] + 8) * $north_pitch}] $north_pitch

require_placed_pins

save_stage 2_4_pins
