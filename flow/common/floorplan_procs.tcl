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

# Takes the port buffers off the inputs whose only loads are pins of
# partitions, which buffer each of their inputs themselves: the partition
# pins go back onto the port's net. Returns the number taken off.
proc unbuffer_partition_inputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set port_net [$bterm getNet]
    set iterms [$port_net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set buffer [[lindex $iterms 0] getInst]
    if {![regexp {^input[0-9]+$} [$buffer getName]]} {
      continue
    }
    set buffered ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffered [$iterm getNet]
      }
    }
    if {$buffered eq "" || [llength [$buffered getBTerms]] > 0} {
      continue
    }
    set loads [$buffered getITerms]
    set partition_only 1
    foreach iterm $loads {
      if {[$iterm getInst] ne $buffer && ![[[$iterm getInst] getMaster] isBlock]} {
        set partition_only 0
      }
    }
    if {!$partition_only} {
      continue
    }
    foreach iterm $loads {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $port_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $buffered
    incr count
  }
  return $count
}
