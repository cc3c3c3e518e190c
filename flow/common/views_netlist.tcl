set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl
set views_dir $::env(VIEWS_DIR)

write_verilog -remove_cells $filler_cells $views_dir/$design.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $views_dir/${design}_power.v
