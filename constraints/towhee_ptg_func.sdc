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

# functional mode, test_mode held low by the chip
set_case_analysis 0 [get_ports test_mode]
# scan_en held low by the chip
set_case_analysis 0 [get_ports scan_en]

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
set cclk_mean [at_mean_arrival cclk]
set aclk_mean [at_mean_arrival aclk]

# capture interfaces, each on its own pipe clock
# At this level the capture flops sit inside the partitions' timing views, so
# pclkN reaches no register here and its mean arrival would fall back to the
# ideal edge. The pipe's launch tree matches the partition's capture tree, so
# each interface is launched by a virtual clock with the pclkN waveform whose
# source latency is the capture flops' insertion in the corner of the loaded
# view: the arrival at the partition's clock pin here plus the arrival inside
# the partition that the view step wrote for that corner. Without a partition
# view, as in flat timing, the flops are seen and the mean arrival serves.
set view [get_libs -quiet ptg_pipe_*]
if {[llength $view] > 1} {
    error "more than one partition view is loaded: [get_name $view]"
}
set launch_clocks [expr {[llength $view] == 1 && [info exists ::clock_tree_built] && $::clock_tree_built}]
if {$launch_clocks} {
    set view_corner [string range [get_name $view] [string length ptg_pipe_] end]
    set latency_file [file dirname [file dirname [file normalize [info script]]]]/build/ptg_pipe/ptg_pipe_$view_corner.latency
    set channel [open $latency_file]
    set inside {}
    foreach line [split [read $channel] \n] {
        if {[lindex $line 0] eq "pclk"} {
            set inside [lrange $line 1 2]
        }
    }
    close $channel
    if {[llength $inside] != 2} {
        error "no pclk line in $latency_file"
    }
}
foreach pipe {0 1 2 3} {
    set capture [get_ports "cap${pipe}_valid cap${pipe}_data\[*\]"]
    if {$launch_clocks} {
        set pin [get_pins u_pipe$pipe/pclk]
        create_clock -name pclk${pipe}_launch -period $clock_period
        set_clock_uncertainty -setup 30 [get_clocks pclk${pipe}_launch]
        set_clock_uncertainty -hold 8 [get_clocks pclk${pipe}_launch]
        set_clock_latency -source -early [expr {[get_property $pin arrival_min_rise] + [lindex $inside 0]}] \
            [get_clocks pclk${pipe}_launch]
        set_clock_latency -source -late [expr {[get_property $pin arrival_max_rise] + [lindex $inside 1]}] \
            [get_clocks pclk${pipe}_launch]
        set_input_delay -clock pclk${pipe}_launch -max 330 $capture
        set_input_delay -clock pclk${pipe}_launch -min 25 $capture
    } else {
        set pclk_mean [at_mean_arrival pclk$pipe]
        set_input_delay {*}$pclk_mean -max 330 $capture
        set_input_delay {*}$pclk_mean -min 25 $capture
    }
}

# report egress, cclk
set_input_delay {*}$cclk_mean -max 425 [get_ports egr_ready]
set_input_delay {*}$cclk_mean -min 0 [get_ports egr_ready]
set egress [get_ports {egr_valid egr_sop egr_eop egr_data[*]}]
set_output_delay {*}$cclk_mean -max 425 $egress
set_output_delay {*}$cclk_mean -min 0 $egress
set_output_delay {*}$cclk_mean -max $half_period [get_ports aclk_phase]
set_output_delay {*}$cclk_mean -min 0 [get_ports aclk_phase]

# axi4-lite, aclk
set axi_inputs [get_ports {s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid s_axil_wdata[*]
    s_axil_wstrb[*] s_axil_bready s_axil_arvalid s_axil_araddr[*] s_axil_rready}]
set_input_delay {*}$aclk_mean -max 940 $axi_inputs
set_input_delay {*}$aclk_mean -min 0 $axi_inputs
set axi_outputs [get_ports -filter "direction == output" s_axil_*]
set_output_delay {*}$aclk_mean -max 940 $axi_outputs
set_output_delay {*}$aclk_mean -min 0 $axi_outputs

# scan ports, idle in this mode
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
# synchronizers, here or in the partitions, so only a bound of half a period
# on the wire to them is kept at each level.
set_max_delay $half_period -ignore_clock_latency -from $resets
# The assertion also passes the synchronizers' clear pins into the synchronous
# resets of the registers. A reset is held for eight aclk cycles at least, so
# those paths get one aclk period.
set_max_delay [expr {2 * $clock_period}] -ignore_clock_latency -from $resets -to [all_registers -data_pins]
# The partitions' reset pins end at synchronizers that the timing views do
# not show, so the same share is bounded at those pins by name.
set_max_delay $half_period -ignore_clock_latency -from $resets -to [get_pins {u_pipe*/crst_n u_pipe*/prst_n}]
# hold is left to the reset synchronizers
set_false_path -hold -from $resets

# The assertion of s_axil_aresetn forces the AXI outputs low through the
# clear pin of its synchronizer, an arc that the timer does not propagate, so
# no bound is set on that path and the outputs keep their 940 ps budget.

set settings [get_pins {u_pipe*/cfg_* u_pipe*/sts_req}]
# Settings and status requests are held or handshaken into the partitions.
# The specification bounds these crossings at 1,330 ps here and half a
# period in each partition, from its pins to its first flops: 1,800 ps at
# 1.0625 GHz and 1,774 ps at 1.125 GHz, within one aclk period (1,882 and
# 1,776 ps).
set_max_delay 1330 -ignore_clock_latency -to $settings
# hold is left to the partitions' synchronizers
set_false_path -hold -to $settings

set status [get_pins {u_pipe*/sts_ack u_pipe*/sts_candidates* u_pipe*/sts_records*
    u_pipe*/sts_dedup_drops* u_pipe*/sts_overflow_drops*}]
# The status snapshots and acknowledges leave the partitions on pclk and are
# synchronized or qualified into aclk here, within the same 1,330 ps share
# of the bound. Their paths start at the partitions' clock pins, so
# they are named through the output pins.
set_max_delay 1330 -ignore_clock_latency -through $status
# hold is left to the synchronizers
set_false_path -hold -through $status
