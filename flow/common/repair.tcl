set clock_tree_built 1
set corners {slow typical fast}
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_procs.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement

# setup at the slow corner, hold at all three
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
# repair moves cells along late paths, port buffers too
if {[info exists port_buffer_reach]} {
  place_port_buffers $port_buffer_reach
} else {
  detailed_placement
}
check_placement -verbose

estimate_parasitics -placement
report_stage 4_2_repair
save_stage 4_2_repair
