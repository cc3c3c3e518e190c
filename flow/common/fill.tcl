set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl

# antennas, by the technology's rules
set antenna_violations [check_antennas -report_file $build_dir/reports/5_3_antennas.rpt]
puts "antenna violations: $antenna_violations"

filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_3_fill
