# The tester drives one shift clock on every clock port. The clock gate in
# u_aclk_gen passes every edge while test_mode is high.
create_clock -name tclk -period 5000 [get_ports {pclk0 pclk1 pclk2 pclk3 cclk}]
# The AXI registers sit behind that gate on a shorter tree, and their ports
# count from their own registers, as in the functional mode.
create_generated_clock -name tclk_axi -source [get_ports cclk] -divide_by 1 \
    [get_pins u_aclk_gen.*/GCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode, test_mode held high by the tester
set_case_analysis 1 [get_ports test_mode]
# scan_en held high by the tester
set_case_analysis 1 [get_ports scan_en]
# The tester holds the resets high through the shift, because they bypass
# the unscanned reset synchronizers in this mode.
set_case_analysis 1 [get_ports {prst_n0 prst_n1 prst_n2 prst_n3 crst_n s_axil_aresetn}]

# Every scan flop loads SI while scan_en is high, so the D-pin checks are
# disabled to keep functional paths, crossings included, out of this mode.
set_disable_timing -from CLK -to D [get_lib_cells */SDFH*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The queue macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set tclk_mean [at_mean_arrival tclk]
set tclk_axi_mean [at_mean_arrival tclk_axi]

# scan chains
set_input_delay {*}$tclk_mean -max 1500 [get_ports {scan_in[*]}]
set_input_delay {*}$tclk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tclk_mean -max 1500 [get_ports {scan_out[*]}]
set_output_delay {*}$tclk_mean -min 0 [get_ports {scan_out[*]}]

# other ports, which the tester holds or drives like the scan inputs
set held [get_ports {cap*_valid cap*_data[*] prst_n* crst_n egr_ready s_axil_aresetn}]
set_input_delay {*}$tclk_mean -max 1500 $held
set_input_delay {*}$tclk_mean -min 0 $held
set outputs [get_ports -filter "direction == output" {egr_* aclk_phase}]
set_output_delay {*}$tclk_mean -max 1500 $outputs
set_output_delay {*}$tclk_mean -min 0 $outputs

# axi4-lite
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$tclk_axi_mean -max 1500 $axi_inputs
set_input_delay {*}$tclk_axi_mean -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$tclk_axi_mean -max 1500 $axi_outputs
set_output_delay {*}$tclk_axi_mean -min 0 $axi_outputs
