foreach {key value} $argv {
    set option([string trimleft $key -]) $value
}
foreach key {top out sdc files} {
    if {![info exists option($key)]} {
        error "synth.tcl: -$key is missing"
    }
}
set top $option(top)
set out $option(out)
file mkdir $out
set_thread_count 4

# slow corner libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set vts {RVT LVT}
foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
    }
}

# macros last, because the first library sets the units
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
if {[info exists option(block_lib)]} {
    read_liberty $option(block_lib)
}

# DFFHQx4 has no scan twin, and the layout flow puts in the scan cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[string map {VT ""} $vt]_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef $platform/lef/fakeram_256x128.lef
flow_source $platform/setRC.tcl

# registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The CRC-32 is written as a loop over the key's bytes, which leaves one long
# XOR chain, so parities and chains are rebuilt as trees.
set_design_rules -rebuild {parities chains}

# sources
set list [open $option(files)]
set files [split [string trim [read $list]]]
close $list
if {[info exists option(blackbox)]} {
    read_rtl -top $top -blackbox $option(blackbox) {*}$files
} else {
    read_rtl -top $top {*}$files
}
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 8 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
