set clock_tree_built 1
set corners {slow typical fast}
source $::env(FLOW_DIR)/common/open.tcl

# Power recovery on the routed layout: a logic cell whose paths keep setup
# slack takes a higher threshold voltage of the same cell, SLVT to LVT and
# then LVT to RVT. The flavors of a cell share their outline and pins, so
# the wires stay as they are. Clock gates, latches and the clock network keep
# their cells, so clock arrivals stay as they were; a slower data cell only
# adds to hold slack, and a register swaps only where its data inputs keep
# their hold floor.

# A logic cell takes the next higher threshold voltage where its paths keep
# this much setup slack in ps on the flow's constraints at every corner, and
# keeps it only while they keep the floor; cells are tried in batches of this
# many.
set power_swap_margin 45
set power_swap_floor 30
set power_swap_batch 200
# a register keeps its swap only while its data inputs keep this much hold
set power_hold_floor 15

# extracted wires of this database, at every corner
extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/power_eco.spef
read_spef $build_dir/power_eco.spef

set block [ord::get_db_block]
set db [ord::get_db]
set flavors {_SL _L _R}

proc leakage_report {label} {
  tee -quiet -variable text {report_power -corner typical -digits 4}
  puts "$label, typical corner, the timer's default activity:"
  puts $text
}

proc violators {} {
  tee -quiet -variable text {report_check_types -max_slew -max_capacitance -violators}
  return [regexp -all {VIOLATED} $text]
}

# the next flavor up, or an empty string
proc slower_master {master_name} {
  global db flavors
  foreach from [lrange $flavors 0 end-1] to [lrange $flavors 1 end] {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      set master [$db findMaster $name]
      if {$master ne "NULL"} {
        return $master
      }
      return ""
    }
  }
  return ""
}

proc on_clock_network {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# output pins of each candidate
set candidates {}
set kept {clock 0 register 0 other 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    continue
  }
  set name [$master getName]
  if {[slower_master $name] eq ""} {
    continue
  }
  # clock gates and latches keep their cells, and so do registers that
  # drive a clock
  if {[regexp {^(ICG|DLL|DHL|DLH|ASYNC)} $name]} {
    dict incr kept register
    continue
  }
  set register [regexp {^(DFF|SDF)} $name]
  if {$register} {
    set drives_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set drives_clock 1
      }
    }
    if {$drives_clock} {
      dict incr kept register
      continue
    }
  } elseif {[on_clock_network $inst]} {
    dict incr kept clock
    continue
  }
  # the pins whose setup slack counts (a register's data inputs too), and a
  # register's data inputs, whose hold a slower register may take from
  set timed {}
  set held {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND CLOCK} || [$mterm getName] eq "CLK"} {
      continue
    }
    set pin [get_pins [$inst getName]/[$mterm getName]]
    if {[$iterm isOutputSignal]} {
      lappend timed $pin
    } elseif {$register && [$iterm isInputSignal]} {
      lappend timed $pin
      lappend held $pin
    }
  }
  if {[llength $timed] == 0} {
    dict incr kept other
    continue
  }
  dict set candidates [$inst getName] [list $inst $timed $held]
}
puts "power recovery: [dict size $candidates] candidate cells; kept: $kept"

# A cell that no path of the flow's constraints times, such as those on the
# scan outputs, which only the shift mode times, reads as having no slack and
# keeps its cell.
proc cell_slack {name} {
  global candidates
  set worst 1e9
  foreach pin [lindex [dict get $candidates $name] 1] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst == 1e9} {
    return -1e9
  }
  return $worst
}

# hold at a register's data inputs
proc cell_hold {name} {
  global candidates
  set worst 1e9
  foreach pin [lindex [dict get $candidates $name] 2] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set base_setup [worst_slack -max]
set base_hold [worst_slack -min]
set base_violators [violators]
puts [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and capacitance violators" \
  $base_setup $base_hold $base_violators]
leakage_report "before"

# each batch is kept only while the overall setup slack holds and every cell
# of the batch keeps at least the floor; a failing batch is halved down to
# single cells
proc try_swap {names} {
  global candidates power_swap_floor power_hold_floor base_setup base_hold
  set done {}
  foreach name $names {
    set inst [lindex [dict get $candidates $name] 0]
    set old [$inst getMaster]
    if {![$inst swapMaster [slower_master [$old getName]]]} {
      error "swapMaster failed on $name"
    }
    lappend done $inst $old
  }
  set ok [expr {[worst_slack -max] >= $base_setup - 0.05 && [worst_slack -min] >= $base_hold - 0.05}]
  if {$ok} {
    foreach name $names {
      if {[cell_slack $name] < $power_swap_floor || [cell_hold $name] < $power_hold_floor} {
        set ok 0
        break
      }
    }
  }
  if {$ok} {
    return [llength $names]
  }
  foreach {inst old} $done {
    $inst swapMaster $old
  }
  if {[llength $names] == 1} {
    return 0
  }
  set half [expr {[llength $names] / 2}]
  return [expr {[try_swap [lrange $names 0 [expr {$half - 1}]]] + [try_swap [lrange $names $half end]]}]
}

set swapped {_SL 0 _L 0}
foreach from {_SL _L} {
  set rejected {}
  for {set round 1} {$round <= 3} {incr round} {
    # cells of this flavor whose slack is at least the margin, widest first
    set eligible {}
    dict for {name entry} $candidates {
      if {[string match *$from [[[lindex $entry 0] getMaster] getName]] && ![dict exists $rejected $name]} {
        set slack [cell_slack $name]
        if {$slack >= $power_swap_margin} {
          lappend eligible [list $name $slack]
        }
      }
    }
    if {[llength $eligible] == 0} {
      break
    }
    set eligible [lmap item [lsort -real -decreasing -index 1 $eligible] {lindex $item 0}]
    set count 0
    for {set first 0} {$first < [llength $eligible]} {incr first $power_swap_batch} {
      set batch [lrange $eligible $first [expr {$first + $power_swap_batch - 1}]]
      # a cell that lost its margin to earlier batches waits for the next round
      set still {}
      foreach name $batch {
        if {[cell_slack $name] >= $power_swap_margin} {
          lappend still $name
        }
      }
      set batch $still
      if {[llength $batch] == 0} {
        continue
      }
      set kept_cells [try_swap $batch]
      incr count $kept_cells
      foreach name $batch {
        if {[string match *$from [[[lindex [dict get $candidates $name] 0] getMaster] getName]]} {
          dict set rejected $name 1
        }
      }
    }
    dict incr swapped $from $count
    puts [format "power recovery %s, round %d: %d of %d eligible cells swapped, worst setup slack %.1f ps" \
      $from $round $count [llength $eligible] [worst_slack -max]]
    if {$count == 0} {
      break
    }
  }
}

set setup [worst_slack -max]
set hold [worst_slack -min]
set after_violators [violators]
puts [format "after: worst setup slack %.1f ps, worst hold slack %.1f ps, %d slew and capacitance violators" \
  $setup $hold $after_violators]
puts "cells swapped: SLVT to LVT [dict get $swapped _SL], LVT to RVT [dict get $swapped _L]"
leakage_report "after"
if {$setup < $base_setup - 0.05} {
  error [format "setup slack fell from %.1f to %.1f ps" $base_setup $setup]
}
if {$hold < $base_hold - 0.05} {
  error [format "hold slack fell from %.1f to %.1f ps" $base_hold $hold]
}
if {$after_violators > $base_violators} {
  error "slew and capacitance violators rose from $base_violators to $after_violators"
}

report_stage $::env(STAGE)
save_stage $::env(STAGE)
