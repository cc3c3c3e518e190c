source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan_procs.tcl

set core_flops {}
set pipe_flops {}
foreach flop [scan_flops] {
  switch [flop_clock $flop] {
    cclk {lappend core_flops $flop}
    pclk {lappend pipe_flops $flop}
    default {error "[$flop getName] is on neither pclk nor cclk"}
  }
}

# four chains, cclk flops first
set core_parts [split_list [sort_by_x $core_flops] 4]
set pipe_parts [split_list [sort_by_x $pipe_flops] 4]
set listing [open $build_dir/scan_chains.txt w]
for {set k 0} {$k < 4} {incr k} {
  set core [keep_sync_inside [order_by_location [lindex $core_parts $k]]]
  set pipe [keep_sync_inside [order_by_location [lindex $pipe_parts $k]]]
  set chain_end [stitch_segments [port_net scan_in\[$k\]] [list $core $pipe]]
  drive_port scan_out\[$k\] $chain_end
  puts $listing "chain $k: [llength $core] cclk flops, [llength $pipe] pclk flops"
  puts "chain $k: [llength $core] cclk flops, [llength $pipe] pclk flops"
}
close $listing

# repair of the scan wires
estimate_parasitics -placement
repair_design

save_stage 3_2_scan_chains
