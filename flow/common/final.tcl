set clock_tree_built 1
set corners {slow typical fast}
source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/clock_procs.tcl

write_db $build_dir/$::env(STAGE).odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# extracted timing at every corner
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage $::env(STAGE)
foreach name $corners {
  puts [format "%s %s: worst slack %.1f ps, hold %.1f ps" $::env(STAGE) $name \
    [worst_slack -max -corner $name] [worst_slack -min -corner $name]]
}

# insertion delay and skew, nominal, for the report and for the level above
unset_timing_derate
set clocks {}
foreach clock [lsort -unique [lmap clock [all_clocks] {get_name $clock}]] {
  if {[llength [clock_latencies $clock]] > 0} {
    lappend clocks $clock
  }
}
report_latencies $clocks
if {[info exists block_master]} {
  report_hierarchy_latencies [lsort -unique [lmap clock [all_clocks] {get_name $clock}]]
}
set channel [open $build_dir/clock_latency.txt w]
puts $channel "# clock sinks min mean max, ps, slow corner, nominal delays"
foreach clock $clocks {
  puts $channel [concat $clock [latency_figures $clock]]
}
close $channel
