set clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_procs.tcl

# latencies on the extracted wires of the routed top, slow corner, nominal
read_spef $build_dir/final.spef
unset_timing_derate
set block [ord::get_db_block]

proc first_input {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    }
  }
  if {[llength $found] != 1} {
    error "expected one instance matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc location_of {pin} {
  return [pin_location [[[ord::get_db_block] findInst [lindex [split $pin /] 0]] getBBox]]
}

# more delay in front of the top's own tree, the aclk gate and the
# partition trunk, new buffers being taken with the wire of their neighbours
set trims [list \
  [first_input [dict get $trim_roots cclk]] cclk [list latest_sink cclk] \
  [first_input [dict get $trim_roots aclk]] aclk [list latest_sink aclk]]
set changed {}
foreach {pin clock measure} $trims {
  lassign [dict get $trim_windows $clock] low high
  lappend changed [get_full_name [get_nets -of_objects [get_pins $pin]]]
  pad_clock_pins [list $pin] [location_of $pin] $clock_delay_cell $clock_trim_cell $low $high \
    $measure ${clock}_trim 0
}
set trunk [first_input [dict get $trim_roots partitions]]
set latest_top [latest_sink cclk]
lappend changed [get_full_name [get_nets -of_objects [get_pins $trunk]]]
pad_clock_pins [list $trunk] [location_of $trunk] $clock_delay_cell $clock_trim_cell \
  [expr {$latest_top - $trunk_margin}] [lindex [dict get $trim_windows cclk] 1] \
  [list latest_in_partitions cclk] cclk_partitions_trim 0
report_hierarchy_latencies {cclk aclk}

# place and route what changed
remove_fillers
detailed_placement
check_placement -verbose
foreach name [lsort -unique $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -start_incremental
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $build_dir/reports/6_1_trim_drc.rpt -verbose 1
check_wiring
filler_placement $filler_cells
global_connect
check_placement -verbose

save_stage 6_1_trim
