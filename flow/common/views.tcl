set clock_tree_built 1
set timing_view 1
source $::env(FLOW_DIR)/common/open.tcl
set views_dir $::env(VIEWS_DIR)

# this corner's extraction, then the model with only this corner loaded
read_spef $views_dir/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
