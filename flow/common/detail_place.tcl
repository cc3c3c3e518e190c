source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

if {[info exists port_buffer_reach]} {
  place_port_buffers $port_buffer_reach
} else {
  detailed_placement
}
optimize_mirroring
check_placement -verbose

check_clock_gates
global_connect
check_supplies
estimate_parasitics -placement
report_stage 3_3_detail_place
save_stage 3_3_detail_place
write_verilog $build_dir/3_3_detail_place.v
