source $::env(FLOW_DIR)/common/open.tcl

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl
align_tracks

# clock gates as synthesized
odb::dbIntProperty_create [ord::get_db_block] clock_gates [count_clock_gates]

report_design_area
save_stage 2_1_floorplan
