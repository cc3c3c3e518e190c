source $::env(FLOW_DIR)/common/open.tcl

# unconstrained endpoints
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_clock}
puts -nonewline $setup_log
if {[regexp {unconstrained endpoints|unclocked} $setup_log]} {
  error "unconstrained endpoints or unclocked registers"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer

buffer_ports -buffer_cell $port_buffer_cell
global_placement -timing_driven -density $place_density -random_seed 1
check_clock_gates
estimate_parasitics -placement
repair_design

report_stage 3_1_global_place

# congestion by trial route
tee -quiet -file $build_dir/reports/3_1_congestion.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/3_1_congestion_map.rpt]

save_stage 3_1_global_place
