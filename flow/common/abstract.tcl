source $::env(FLOW_DIR)/common/open.tcl

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}

# the inputs are made ideal first, because the timing view would count the
# driving cells of the constraints into every arc
set_drive 0 [all_inputs]
estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib
