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
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_global_route
save_stage 5_1_global_route
