set clock_tree_built 1
set corners {slow typical fast}
set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl

# Reset release is checked here with the shift mode's sign-off constraints,
# which the flow's own constraints leave out. The tester holds the resets
# in that mode, so no removal check is expected and nothing is added unless
# one appears.
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement

proc worst_removal {pins} {
  set worst 1e9
  foreach pin $pins {
    set worst [expr {min($worst, [get_property $pin slack_min])}]
  }
  return $worst
}

# delay cells in front of the reset synchronizers' clear pins, one driver
# net at a time
set block [ord::get_db_block]
set by_net {}
foreach inst [$block getInsts] {
  if {[string match $reset_sync_pattern [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESETN SETN}} {
        dict lappend by_net [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
set changed {}
set added 0
dict for {net_name pins} $by_net {
  set before [worst_removal [get_pins $pins]]
  while {[worst_removal [get_pins $pins]] < $removal_margin} {
    if {$added >= 20} {
      error "the reset synchronizers still miss removal by [worst_removal [get_pins $pins]] ps"
    }
    set net [get_nets -of_objects [lindex [get_pins $pins] 0]]
    lappend changed [get_full_name $net]
    insert_buffer -buffer_cell $removal_cell -load_pins [get_pins $pins] -buffer_name hold -net_name hold_net
    incr added
    estimate_parasitics -placement
  }
  puts [format "%s: removal slack %.1f ps, now %.1f ps" $net_name $before [worst_removal [get_pins $pins]]]
}
puts "delay cells added: $added"

# place and route what changed
if {$added > 0} {
  remove_fillers
  detailed_placement
  check_placement -verbose
  foreach name [lsort -unique $changed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/5_4_eco_drc.rpt -verbose 1
  check_wiring
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

save_stage 5_4_eco
