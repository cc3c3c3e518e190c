source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_procs.tcl
source $::env(FLOW_DIR)/common/scan_procs.tcl

# Clock wires go on M5, so the estimate takes its resistance, not the
# platform's, which is nearly three times as high.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
unset_timing_derate

# The macros' clock pins are sinks of the register tree, which balances them
# with the flops beside them.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# shift order by clock leaf
for {set k 0} {$k < 4} {incr k} {
  puts "chain $k: [restitch_by_leaf [port_net scan_in\[$k\]]] flops reordered"
}

# insertion delay from the pins
dict for {clock window} $insertion_windows {
  pad_clock_root $clock $clock $clock_delay_cell $clock_trim_cell {*}$window
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_latencies {pclk cclk}

save_stage 4_1_cts
