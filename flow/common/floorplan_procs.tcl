proc track_x {layer x} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set origins [$grid getGridX]
  set first [lindex $origins 0]
  set step [expr {[lindex $origins 1] - $first}]
  set index [expr {round(($x * $dbu - $first) / double($step))}]
  return [expr {($first + $index * $step) / double($dbu)}]
}

proc place_pin_row {pins layer edge x0 pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$edge eq "south"} {
    set y [expr {[$die yMin] / double($dbu)}]
  } else {
    set y [expr {[$die yMax] / double($dbu)}]
  }
  set x [track_x $layer $x0]
  foreach pin $pins {
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus_bits {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_property $port name]
  }
  return [lsort -dictionary $names]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc require_placed_pins {} {
  set unplaced {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "ports without a place: [lrange $unplaced 0 9]"
  }
}

# A port buffer that placement left farther than port_buffer_reach (um) from
# its pin goes to the pin, with any repair buffers that stand alone between
# them, and detailed placement settles them on free sites.
proc port_buffer_chain {bterm} {
  set chain {}
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set others {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $chain} {
        lappend others [$iterm getInst]
      }
    }
    foreach inst $others {
      if {[regexp {^(input|output)[0-9]+$|^scan_in_buffer|^scan_out_[0-9]+_buffer} [$inst getName]]} {
        return [concat $chain [list $inst]]
      }
    }
    set inst [lindex $others 0]
    if {[llength $others] != 1 || ![regexp {^(rebuffer|load_slew|max_length)[0-9]+$} [$inst getName]]} {
      return {}
    }
    lappend chain $inst
    set next "NULL"
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return {}
}

proc move_port_buffers {reach} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set chain [port_buffer_chain $bterm]
    if {[llength $chain] == 0} {
      continue
    }
    set pin [$bterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set box [[lindex $chain end] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu} {
      continue
    }
    foreach inst $chain {
      set box [$inst getBBox]
      set new_x [expr {min(max($pin_x - [$box dx] / 2, [$core xMin]), [$core xMax] - [$box dx])}]
      set new_y [expr {min(max($pin_y - [$box dy] / 2, [$core yMin]), [$core yMax] - [$box dy])}]
      $inst setLocation $new_x $new_y
    }
    incr moved
  }
  return $moved
}

# Port buffers beyond the reach are moved to their pins, and after
# legalization, which may shift a cell by a few sites, their distance is
# measured again: a buffer that legalization left beyond the reach is moved
# again and legalized again. Fails when three such rounds leave one beyond it.
proc place_port_buffers {reach} {
  set moved [move_port_buffers $reach]
  detailed_placement
  for {set round 1} {$round <= 3} {incr round} {
    set over [move_port_buffers $reach]
    if {$over == 0} {
      puts "port buffers moved to their pins: $moved, all within $reach um after legalization"
      return
    }
    puts "port buffers beyond $reach um after legalization, round $round: $over"
    detailed_placement
  }
  error "port buffers still beyond $reach um of their pins after three legalization rounds"
}
