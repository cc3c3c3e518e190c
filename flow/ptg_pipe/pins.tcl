source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set middle [track_x $edge_pin_layer [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]]

# capture, south edge
set left [concat cap_valid [bus_bits cap_data 0 319]]
set right [concat prst_n [bus_bits cap_data 320 639]]
place_pin_row $left $edge_pin_layer south [expr {$middle - [llength $left] * $south_pitch}] $south_pitch
place_pin_row pclk $edge_pin_layer south $middle $south_pitch
place_pin_row $right $edge_pin_layer south [expr {$middle + $south_pitch}] $south_pitch

# records and settings, north edge
set north [concat \
  [port_names cfg_*] \
  sts_req sts_ack [port_names sts_candidates*] [port_names sts_records*] \
  [port_names sts_dedup_drops*] [port_names sts_overflow_drops*] \
  crst_n cclk \
  rec_valid rec_sop rec_eop rec_ready [bus_bits rec_data 0 255] \
  test_mode scan_en [bus_bits scan_in 0 3] [bus_bits scan_out 0 3]]
set span [expr {([llength $north] - 1) * $north_pitch}]
place_pin_row $north $edge_pin_layer north [expr {$middle - $span / 2.0}] $north_pitch

require_placed_pins

save_stage 2_4_pins
