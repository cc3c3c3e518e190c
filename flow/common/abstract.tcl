set clock_tree_built 1
set timing_view 1
source $::env(FLOW_DIR)/common/open.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# one corner in the session, on the extracted wires of the final stage
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# Launch latency for the level above. The pipe's launch tree matches this
# partition's capture tree, so the top counts the capture budget from the
# clock's arrival, early and late, at the register that the partition's own
# constraints count it from.
set reference [at_mean_arrival pclk]
if {[llength $reference] != 4} {
  error "pclk reaches no register: $reference"
}
set reference [lindex $reference end]
set channel [open $build_dir/${design}_$corner.latency w]
puts $channel "# clock, early and late arrival in ps with derates, register; $corner corner, from flow/common/abstract.tcl"
puts $channel [format "pclk %.2f %.2f %s" [get_property $reference arrival_min_rise] \
  [get_property $reference arrival_max_rise] [get_full_name $reference]]
close $channel
