# The clock period in ps comes from the mode's variables, one setting per
# grade: 941 at 1.0625 GHz and 888 at 1.125 GHz. Every figure derived from it
# follows here; the budgets that the interfaces fix stay in ps.
if {![info exists ::env(PERIOD_PS)] || ![string is integer -strict $::env(PERIOD_PS)]} {
    error "PERIOD_PS, the grade's clock period in ps, is not set to an integer"
}
set clock_period $::env(PERIOD_PS)
set half_period [expr {$clock_period / 2}]

# pipe clocks, one per partition
foreach pipe {0 1 2 3} {
    create_clock -name pclk$pipe -period $clock_period [get_ports pclk$pipe]
}

# core clock
create_clock -name cclk -period $clock_period [get_ports cclk]

# The AXI clock is cclk through the clock gate in u_aclk_gen, which passes
# every other high phase, so it rises on cclk edges 1 and 5 and falls on edge 2.
create_generated_clock -name aclk -source [get_ports cclk] -edges {1 2 5} \
    [get_pins u_aclk_gen.*/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The layout repairs both modes from this file. scan_en is left free, so the
# shift paths into SI are timed and get hold repair beside the functional
# ones. test_mode stays low, because the functional aclk is the one that the
# tree is built for, and in the shift mode it only passes every edge and
# bypasses the reset synchronizers, whose paths end at D pins that the shift
# mode does not check.
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
# The timing views of both levels are written from this file without the
# drivers, which the model would otherwise count into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# The queue macros have a typical view only, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set cclk_mean [at_mean_arrival cclk]
set aclk_mean [at_mean_arrival aclk]

# capture interfaces, each on its own pipe clock
# The capture registers sit in the partitions, behind their own pclk trees,
# which the timing views carry as clock tree latency, so the pclkN ports
# reach no register at this level. The budgets count from those registers:
# the arrival at the partition's pin and the mean of its own tree, from the
# partition's run, are added to them.
foreach pipe {0 1 2 3} {
    set pclk_mean [at_mean_arrival pclk$pipe]
    set inside [lindex [dict get $::block_latency pclk] 2]
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set inside [expr {$inside + [get_property [get_pins u_pipe$pipe/pclk] arrival_max_rise]}]
    }
    set capture [get_ports "cap${pipe}_valid cap${pipe}_data\[*\]"]
    set_input_delay {*}$pclk_mean -max [expr {330 + $inside}] $capture
    set_input_delay {*}$pclk_mean -min [expr {25 + $inside}] $capture
}
# The partition closes the capture hold itself, against 20 ps of the 25 ps
# budget, and the top only adds its port buffers and wire to these paths.
# Its view carries the partition's own derates, which the top's derate on
# the block counts a second time, so hold is not repaired here.
set_false_path -hold -from [get_ports {cap*_valid cap*_data[*]}]

# report egress, cclk
# The layout closes egr_ready and the AXI inputs against the neighbours'
# trees at their figures (595 and 420 ps), which launch later than this
# layout's mean arrival and share no part of its tree. Run 13 showed the gaps
# at 41.9 and 48.8 ps at SS, and 26.1 ps of common-path credit on aclk;
# sign-off keeps the specification's budgets.
set interface_gap_cclk 45
set interface_gap_aclk 75
set_input_delay {*}$cclk_mean -max [expr {425 + $interface_gap_cclk}] [get_ports egr_ready]
set_input_delay {*}$cclk_mean -min 0 [get_ports egr_ready]
set egress [get_ports {egr_valid egr_sop egr_eop egr_data[*]}]
set_output_delay {*}$cclk_mean -max 425 $egress
set_output_delay {*}$cclk_mean -min 0 $egress
set_output_delay {*}$cclk_mean -max $half_period [get_ports aclk_phase]
set_output_delay {*}$cclk_mean -min 0 [get_ports aclk_phase]

# axi4-lite, aclk
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$aclk_mean -max [expr {940 + $interface_gap_aclk}] $axi_inputs
set_input_delay {*}$aclk_mean -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$aclk_mean -max 940 $axi_outputs
set_output_delay {*}$aclk_mean -min 0 $axi_outputs

# scan
# scan_en is static in the functional mode and has 1.5 ns of the 5 ns test
# period in the shift mode, where it enters the registers of every tree. It
# gets a hold budget on each clock and no setup budget, which a switch
# between the modes does not need at speed.
set_input_delay {*}$cclk_mean -min 0 [get_ports scan_en]
set_input_delay {*}$aclk_mean -min 0 -add_delay [get_ports scan_en]
foreach pipe {0 1 2 3} {
    set_input_delay {*}[at_mean_arrival pclk$pipe] -min 0 -add_delay [get_ports scan_en]
}
set_input_delay {*}$cclk_mean -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$cclk_mean -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$cclk_mean -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$cclk_mean -min 0 [get_ports {scan_out[*]}]
# scan_out follows the last lockup latch of a partition's chain, on that
# partition's pclk, which only the tester reads, in the shift mode.
set_false_path -to [get_ports {scan_out[*]}]

# aclk to cclk
# The cclk copies of the settings sit behind clock gates that cfg_load
# enables, and the aclk register CTRL.enable reaches the grant only through
# the A2 input of u_enable_clearing, whose other input is cfg_load. cfg_load
# is low at every cclk edge that coincides with an aclk edge, as assertions
# on both gates' enables and on that cell's output check, so these paths
# never capture at that edge: their hold is checked one cclk cycle earlier
# and setup keeps the full cycle. Every other path from aclk to cclk is timed
# as it stands. The path through A2 is named without its launch clock, which
# A2's only driver gives, because the sign-off audit finds no path for a
# launch clock combined with -through.
set settings_copies {}
foreach pattern {u_arbiter.primed* u_arbiter.enabled* u_arbiter.deep_enough[*
        u_arbiter.rate[* u_arbiter.rate_less_cost[* u_arbiter.depth[*
        u_arbiter.limit_kept[* u_arbiter.limit_paid[* u_arbiter.floor_kept[*
        u_arbiter.floor_paid[* u_assembly.template[* u_assembly.checksum_base[*
        u_assembly.ipid_start[* u_assembly.seq_start[*} {
    set copies [get_cells $pattern]
    if {[llength $copies] == 0} {
        error "no settings copy matches $pattern"
    }
    lappend settings_copies {*}$copies
}
set_multicycle_path -hold -end 1 -from [get_clocks aclk] -to $settings_copies
set_multicycle_path -hold -end 1 -through [get_pins u_arbiter.u_enable_clearing/A2] -to [get_clocks cclk]

# resets
foreach pipe {0 1 2 3} {
    set_input_delay 0 -clock pclk$pipe [get_ports prst_n$pipe]
}
set_input_delay 0 -clock cclk [get_ports crst_n]
set_input_delay 0 -clock aclk [get_ports s_axil_aresetn]
set resets [get_ports {prst_n0 prst_n1 prst_n2 prst_n3 crst_n s_axil_aresetn}]
# Every reset is asserted asynchronously and released through reset
# synchronizers, here or in the partitions, so only the wire to them is
# bounded at each level.
set_max_delay $half_period -ignore_clock_latency -from $resets
# A reset is held for eight aclk cycles at least, so the paths through the
# synchronizers' clear pins into the synchronous resets get one aclk period.
set_max_delay [expr {2 * $clock_period}] -ignore_clock_latency -from $resets -to [all_registers -data_pins]
# The partitions' reset pins end at synchronizers that the timing views do
# not show, so the same share is bounded at those pins by name.
set_max_delay $half_period -ignore_clock_latency -from $resets -to [get_pins {u_pipe*/crst_n u_pipe*/prst_n}]
# hold is left to the reset synchronizers
set_false_path -hold -from $resets

# The assertion of s_axil_aresetn forces the AXI outputs low through gates,
# within their 940 ps output budget and the same half period.
set_max_delay [expr {940 + $half_period}] -ignore_clock_latency -from [get_ports s_axil_aresetn] -to $axi_outputs

# partition settings and status
set settings [get_pins {u_pipe*/cfg_* u_pipe*/sts_req}]
# Settings and status requests are held or handshaken into the partitions,
# within the specification's bound less the partitions' half period: 1,330 ps
# here, 1,800 ps in all at 1.0625 GHz and 1,774 ps at 1.125 GHz.
set_max_delay 1330 -ignore_clock_latency -to $settings
# hold is left to the partitions' synchronizers
set_false_path -hold -to $settings

set status [get_pins {u_pipe*/sts_ack u_pipe*/sts_candidates* u_pipe*/sts_records*
    u_pipe*/sts_dedup_drops* u_pipe*/sts_overflow_drops*}]
# The status snapshots and acknowledges leave the partitions on pclk and are
# synchronized or qualified into aclk here, within the same share. Their
# paths start at the partitions' clock pins, so they are named through the
# output pins.
set_max_delay 1330 -ignore_clock_latency -through $status
# hold is left to the synchronizers
set_false_path -hold -through $status
