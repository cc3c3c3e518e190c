source $::env(FLOW_DIR)/common/open.tcl

# unconstrained endpoints
tee -quiet -variable setup_log {check_setup -unconstrained_endpoints -no_clock}
puts -nonewline $setup_log
if {[regexp {unconstrained endpoints|unclocked} $setup_log]} {
  error "unconstrained endpoints or unclocked registers"
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer

buffer_ports -buffer_cell $port_buffer_cell
# placer options of the level
set options {}
if {[info exists place_options]} {
  set options $place_options
}
global_placement -timing_driven -density $place_density -random_seed 1 {*}$options
check_clock_gates
estimate_parasitics -placement
repair_design
# Setup repair takes out the placement's buffers that do not pay for
# themselves, as it would after the clock tree, where a level asks for it.
if {[info exists place_setup_repair] && $place_setup_repair} {
  repair_timing -setup
}
# Where a level asks for it, the setup repair's own buffers on paths that
# keep more than the given slack in ps come out again, and design repair
# mends the slew, load and wire length that they served.
if {[info exists place_buffer_recovery_slack]} {
  set recovered {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match rebuffer* $name] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set slack [get_property [get_pins $name/Y] slack_max]
      if {[string is double -strict $slack] && $slack > $place_buffer_recovery_slack} {
        lappend recovered $name
      }
    }
  }
  puts "setup repair buffers taken out: [llength $recovered]"
  # remove_buffers with no name strips every buffer
  if {[llength $recovered] > 0} {
    remove_buffers {*}$recovered
    estimate_parasitics -placement
    repair_design
  }
}

report_stage 3_1_global_place

# congestion by trial route
tee -quiet -file $build_dir/reports/3_1_congestion.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $build_dir/reports/3_1_congestion_map.rpt]

save_stage 3_1_global_place
