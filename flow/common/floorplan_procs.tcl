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
