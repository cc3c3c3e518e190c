set clock_tree_built 1
set timing_view 1
source $::env(FLOW_DIR)/common/open.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# one corner in the session, on the extracted wires of the final stage
read_spef $build_dir/final.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
