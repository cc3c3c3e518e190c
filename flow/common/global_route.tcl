set clock_tree_built 1
set corners {slow typical fast}
source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
tee -quiet -file $build_dir/reports/5_1_congestion.rpt [list global_route -verbose \
  -congestion_report_file $build_dir/reports/5_1_congestion_map.rpt]
estimate_parasitics -global_routing
report_stage 5_1_routed

# Repair on the routes is held to timing. A slew repair here buffers every
# net that passes over the partitions against crosstalk, which no limit asks
# for, and took 16,000 buffers at the top.
global_route -start_incremental
# A level may leave setup here within a margin, because the extracted routes
# come out 20 to 45 ps better. At the top a setup repair on these routes
# resized 13,800 cells and added 15,100 buffers even with no path failing.
if {![info exists route_setup_margin]} {
  repair_timing -setup
} elseif {[worst_slack -max] < $route_setup_margin} {
  repair_timing -setup -setup_margin $route_setup_margin
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
