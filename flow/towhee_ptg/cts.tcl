source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_procs.tcl
source $::env(FLOW_DIR)/common/scan_procs.tcl

# Clock wires go on M5, so the estimate takes its resistance, not the
# platform's, which is nearly three times as high.
set_wire_rc -clock -layer M5
set_routing_layers -signal $min_routing_layer-$max_routing_layer
unset_timing_derate
set block [ord::get_db_block]
set port_net [[$block findBTerm cclk] getNet]

# The partitions' cclk pins are kept off the tree builder, which would
# stretch the whole top tree to their 300 ps of wire and then lose the
# stretch to variation on every top path. They get a trunk of their own.
set partitions {}
foreach inst [$block getInsts] {
  if {[is_partition $inst]} {
    [$inst findITerm cclk] disconnect
    lappend partitions $inst
  }
}

# Each pclkN pin gets one buffer at its port.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# shift order by clock leaf
for {set k 0} {$k < 16} {incr k} {
  puts "chain $k: [restitch_by_leaf [port_net scan_in\[$k\]]] flops reordered"
}

# The aclk gate is moved onto the cclk port's net, ahead of the delay that
# the rest of the tree gets, and has its own, because aclk leads cclk by
# about 175 ps.
set gate ""
foreach inst [$block getInsts] {
  if {[string match $aclk_gate_pattern [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set gate $inst
  }
}
set root [[lindex [$port_net getITerms] 0] getInst]
set tree_pins [iterm_names $port_net]
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $port_net

# insertion delay of the top's own sinks, beside the tree's root
pad_clock_pins $tree_pins [pin_location [$root getBBox]] $clock_delay_cell $clock_trim_cell \
  {*}[dict get $insertion_windows cclk] [list latest_sink cclk] cclk
pad_clock_pins [list [$gate getName]/CLK] [pin_location [$gate getBBox]] $clock_delay_cell \
  $clock_trim_cell {*}[dict get $insertion_windows aclk] [list latest_sink aclk] aclk

# Partition trunk: a buffer over each pair of partitions, one between the
# pairs and a repeater under the port, then delay at the repeater's input
# until the partitions' registers meet the top's latest sink. Delay placed at
# the tree's root would drive the wire down to the repeater, a step of up to
# 57 ps, wider than the window.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pins {}
set pin_y 0
foreach inst $partitions {
  set iterm [$inst findITerm cclk]
  $iterm connect $port_net
  lassign [iterm_location $iterm] x y
  lappend pins [list [expr {$x / double($dbu)}] "[$inst getName]/cclk"]
  set pin_y [expr {$y / double($dbu)}]
}
set pins [lsort -real -index 0 $pins]
set trunk_y [expr {$pin_y + $trunk_lift}]
set pair_inputs {}
foreach {first second} $pins {
  set x [expr {([lindex $first 0] + [lindex $second 0]) / 2.0}]
  set buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [list [lindex $first 1] [lindex $second 1]]] \
    -location [list $x $trunk_y] -buffer_name cclk_pair -net_name cclk_pair]
  lappend pair_inputs "[get_full_name $buffer]/A"
}
set middle [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2.0}]
set branch [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $pair_inputs] \
  -location [list $middle $trunk_y] -buffer_name cclk_partitions -net_name cclk_partitions]
set port_y [expr {[[$block getDieArea] yMax] / double($dbu)}]
set repeater [insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins [get_full_name $branch]/A] \
  -location [list $middle [expr {($port_y + $trunk_y) / 2.0}]] -buffer_name cclk_trunk -net_name cclk_trunk]
set latest_top [latest_sink cclk]
pad_clock_pins [list [get_full_name $repeater]/A] [pin_location [[$block findInst [get_full_name $repeater]] getBBox]] $clock_delay_cell \
  $clock_trim_cell [expr {$latest_top - $trunk_margin}] [lindex [dict get $insertion_windows cclk] 1] \
  [list latest_in_partitions cclk] cclk_partitions

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hierarchy_latencies [lsort -unique [lmap clock [all_clocks] {get_name $clock}]]

save_stage 4_1_cts
