source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/scan_procs.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_gate_cell AND2x2_ASAP7_75t_R
set by_clock {}
foreach flop [scan_flops] {
  dict lappend by_clock [flop_clock $flop] $flop
}

# chain k continues through chain k mod 4 of partition k/4
set shares {}
foreach clock [lsort [dict keys $by_clock]] {
  set columns [split_list [sort_by_x [dict get $by_clock $clock]] 4]
  set parts {}
  foreach column $columns {
    lappend parts {*}[split_list [sort_by_x $column] 4]
  }
  dict set shares $clock $parts
}

set listing [open $build_dir/scan_chains.txt w]
for {set k 0} {$k < 16} {incr k} {
  set segments {}
  set counts {}
  foreach clock [dict keys $shares] {
    set segment [keep_sync_inside [order_by_location [lindex [dict get $shares $clock] $k]]]
    lappend segments $segment
    lappend counts "[llength $segment] $clock"
  }
  set pipe [$block findInst u_pipe[expr {$k / 4}]]
  set pipe_chain [expr {$k % 4}]
  set chain_net [stitch_segments [port_net scan_in\[$k\]] $segments]

  # The RTL ties the partition's scan input low. A gate on scan_en holds it
  # there in the functional mode, so that the partition sees the same inputs
  # as in the RTL and its first flops don't toggle with the top's chain.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_gate_cell] scan_gate_$k]
  set gated_net [odb::dbNet_create $block scan_gate_${k}_y]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated_net
  feed_block_input $pipe scan_in\[$pipe_chain\] $gated_net

  # the last lockup latch stands beside the partition pin, because the long
  # wire has more time before the latch than after it
  set pin [[$pipe findITerm scan_in\[$pipe_chain\]] getBBox]
  set lift [expr {round($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  [net_driver $chain_net] setLocation [$pin xMin] [expr {[$pin yMax] + $lift}]
  $gate setLocation [$pin xMin] [expr {[$pin yMax] + $lift / 2}]
  $gate setPlacementStatus PLACED
  drive_port scan_out\[$k\] [[$pipe findITerm scan_out\[$pipe_chain\]] getNet]

  # The scan inputs drive nothing in the netlist, so they got no port buffer
  # when the others did. One is added at the pin and kept from the repairs,
  # which take out buffers that timing does not need.
  set port_pin [[lindex [[$block findBTerm scan_in\[$k\]] getBPins] 0] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_buffer [insert_buffer -buffer_cell $port_buffer_cell -net [[port_net scan_in\[$k\]] getName] \
    -location [list [expr {[$port_pin xMin] / double($dbu)}] [expr {[$port_pin yMin] / double($dbu)}]] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered]
  set_dont_touch $port_buffer
  set line "chain $k: [join $counts {, }] flops, then [$pipe getName] chain $pipe_chain"
  puts $listing $line
  puts $line
}
close $listing

# repair of the scan wires
estimate_parasitics -placement
repair_design

save_stage 3_2_scan_chains
