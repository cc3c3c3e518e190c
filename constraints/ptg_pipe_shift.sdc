# The tester drives one shift clock on both clock ports. It is declared once
# per port, with the same edges, so that each port's budget counts from the
# tree that takes it: at the top the cclk pin is fed late enough to line the
# partition's cclk registers up with its pclk registers.
create_clock -name tclk -period 5000 [get_ports pclk]
create_clock -name tclk_core -period 5000 [get_ports cclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode, test_mode held high by the tester
set_case_analysis 1 [get_ports test_mode]
# scan_en held high by the tester
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets high through the shift, because they bypass
# the unscanned reset synchronizers in this mode.
set_case_analysis 1 [get_ports {prst_n crst_n}]

# Every scan flop loads SI while scan_en is high, so the D-pin checks are
# disabled to keep functional paths, crossings included, out of this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The table macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set tclk_mean [at_mean_arrival tclk]
set tclk_core_mean [at_mean_arrival tclk_core]

# scan chains, which start in cclk registers and leave from pclk ones
set_input_delay {*}$tclk_core_mean -max 1600 [get_ports {scan_in[*]}]
set_input_delay {*}$tclk_core_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tclk_mean -max 1600 [get_ports {scan_out[*]}]
set_output_delay {*}$tclk_mean -min 0 [get_ports {scan_out[*]}]

# other ports, which the tester holds or drives like the scan inputs
set held [get_ports {cap_valid cap_data[*] cfg_* sts_req prst_n}]
set_input_delay {*}$tclk_mean -max 1600 $held
set_input_delay {*}$tclk_mean -min 0 $held
set status [get_ports -filter "direction == output" sts_*]
set_output_delay {*}$tclk_mean -max 1600 $status
set_output_delay {*}$tclk_mean -min 0 $status

# record interface and core reset, on the cclk side
set core_held [get_ports {rec_ready crst_n}]
set_input_delay {*}$tclk_core_mean -max 1600 $core_held
set_input_delay {*}$tclk_core_mean -min 0 $core_held
set records [get_ports -filter "direction == output" rec_*]
set_output_delay {*}$tclk_core_mean -max 1600 $records
set_output_delay {*}$tclk_core_mean -min 0 $records
