set clock_tree_built 1
set corners {slow typical fast}
set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl

# The scan outputs follow the last lockup latch of each partition's chain
# across the die to the west pins, and only the shift mode times them: the
# flow's constraints leave them out, and design repair alone buffers them.
# On the routed top their setup is repaired here under the shift mode's
# sign-off constraints and the extracted wires where they keep less than this
# margin in ps, and they must keep the floor once their nets are routed
# again. Only the cells on their paths change; the rest stay where they are.
set shift_setup_margin 60
set shift_setup_floor 30
set shift_hold_margin 8
set shift_hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R}
set shift_chain_buffer BUFx6f_ASAP7_75t_R
set shift_strong_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R
  BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

read_sdc $::env(SHIFT_SDC)
set_routing_layers -signal $min_routing_layer-$max_routing_layer

proc extract {} {
  global rc_rules build_dir
  extract_parasitics -ext_model_file $rc_rules
  write_spef $build_dir/shift_eco.spef
  read_spef $build_dir/shift_eco.spef
}

proc scan_out_slack {} {
  set worst 1e9
  foreach port [get_ports scan_out*] {
    set slack [get_property $port slack_max]
    if {![string is double -strict $slack]} {
      error "scan output [get_full_name $port] is not timed in the shift mode"
    }
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

extract
set before [scan_out_slack]
set hold_before [worst_slack -min]
set block [ord::get_db_block]

# masters before the repair
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# The paths are chains of buffers from the partitions' scan outputs to the
# pins, and design repair picked weak ones (and delay cells) for slew alone:
# each buffer on them that is weaker than the chain buffer takes its place.
if {$before < $shift_setup_margin} {
  set chain_master [[ord::get_db] findMaster $shift_chain_buffer]
  set swapped 0
  set short {}
  foreach port [get_ports scan_out*] {
    if {[get_property $port slack_max] < $shift_setup_margin} {
      lappend short $port
    }
  }
  foreach cell [get_fanin -to $short -flat -only_cells] {
    # the fan-in holds the top's own cell, which has no instance
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] && $master ni $shift_strong_buffers} {
      if {![$inst swapMaster $chain_master]} {
        error "swapMaster failed on [$inst getName]"
      }
      incr swapped
    }
  }
  puts [format "shift mode: %d buffers on the scan outputs' paths now %s, %.1f ps on the old wires" \
    $swapped $shift_chain_buffer [scan_out_slack]]
  puts "shift mode: scan outputs repaired: [lmap port $short {get_full_name $port}]"
}

# The capture ports' hold in the shift mode is judged against the partition's
# view at the top's mean tclk arrival, which the flow's constraints do not
# repair; a capture port short of the margin has its port buffer taken to
# the next slower delay cell, up to the slowest that repair may use.
proc port_buffer {port} {
  set net [[ord::get_db_block] findNet [get_full_name $port]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "[get_full_name $port] drives [llength $loads] cells, not one port buffer"
  }
  return [lindex $loads 0]
}
set hold_swaps 0
for {set round 1} {$round <= [llength $shift_hold_cells]} {incr round} {
  set short {}
  foreach port [get_ports {cap*_valid cap*_data[*]}] {
    set slack [get_property $port slack_min]
    if {![string is double -strict $slack]} {
      error "capture port [get_full_name $port] has no hold check in the shift mode"
    }
    if {$slack < $shift_hold_margin} {
      lappend short $port
    }
  }
  set swapped 0
  foreach port $short {
    set inst [port_buffer $port]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $shift_hold_cells $master]
    set next [expr {$index < 0 ? 1 : $index + 1}]
    if {$next < [llength $shift_hold_cells]} {
      if {![$inst swapMaster [[ord::get_db] findMaster [lindex $shift_hold_cells $next]]]} {
        error "swapMaster failed on [$inst getName]"
      }
      incr swapped
    }
  }
  puts [format "shift mode, round %d: %d capture ports under %.1f ps of hold, %d port buffers slower, worst %.1f ps" \
    $round [llength $short] $shift_hold_margin $swapped [worst_slack -min]]
  incr hold_swaps $swapped
  if {$swapped == 0} {
    break
  }
}

# cells that are new or changed, and their nets
set changed_cells {}
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed_nets [$net getName] 1
      }
    }
  }
}
puts "shift mode: [llength $changed_cells] cells new or changed on [dict size $changed_nets] nets"

# place and route what changed, the other cells locked where they are
if {[llength $changed_cells] > 0} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name [dict keys $changed_nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -start_incremental
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $build_dir/reports/6_2_shift_drc.rpt -verbose 1
  check_wiring
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
  extract
}

set after [scan_out_slack]
puts [format "shift mode: scan outputs %.1f ps before, %.1f ps after on the extracted wires; hold %.1f ps, %.1f ps before" \
  $before $after [worst_slack -min] $hold_before]
if {$after < $shift_setup_floor} {
  error [format "the scan outputs keep %.1f ps in the shift mode, under the floor of %d ps" $after $shift_setup_floor]
}

save_stage $::env(STAGE)
