set lockup_cell DLLx1_ASAP7_75t_R
set lockup_count 0

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_clock {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is clocked by [llength $clocks] clocks"
  }
  return [get_property $clocks name]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# down the west half and up the east half, so a chain ends near its start
proc order_by_location {flops} {
  if {[llength $flops] == 0} {
    return {}
  }
  set xs {}
  foreach inst $flops {
    lappend xs [lindex [location $inst] 0]
  }
  set xs [lsort -integer $xs]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set band [expr {2 * [$site getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    if {$x < $middle} {
      set half 0
      set row [expr {-$row}]
    } else {
      set half 1
    }
    set along [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $half $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc sort_by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [location $inst] 0] $inst]
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

proc split_list {items count} {
  set parts {}
  set total [llength $items]
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

# no chain may end on the first stage of a synchronizer
proc keep_sync_inside {flops} {
  global sync_first_stage_pattern
  set last [lindex $flops end]
  if {[llength $flops] > 1 && [string match $sync_first_stage_pattern [$last getName]]} {
    set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
  }
  return $flops
}

proc add_lockup {clock_net data_net near} {
  global lockup_cell lockup_count
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_cell] scan_lockup_$lockup_count]
  set output [odb::dbNet_create $block scan_lockup_${lockup_count}_q]
  incr lockup_count
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm Q] connect $output
  lassign [location $near] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

# one segment per clock tree, a lockup latch behind each
proc stitch_segments {input_net segments} {
  set net $input_net
  foreach segment $segments {
    if {[llength $segment] == 0} {
      continue
    }
    foreach flop $segment {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [[$flop findITerm QN] getNet]
    }
    set last [lindex $segment end]
    set net [add_lockup [[$last findITerm CLK] getNet] $net $last]
  }
  return $net
}

proc drive_port {port_name net} {
  global port_buffer_cell
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old [$bterm getNet]
  $bterm disconnect
  regsub -all {[][]} $port_name _ base
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${base}buffer]
  set output [odb::dbNet_create $block ${base}buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $bterm connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  if {[$pin yMin] >= [$core yMax]} {
    set y [expr {[$core yMax] - [[$buffer getMaster] getHeight]}]
  } else {
    set y [$core yMin]
  }
  $buffer setLocation [$pin xMin] $y
  $buffer setPlacementStatus PLACED
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $old
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

proc remove_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [[lindex [$net getITerms] 0] getInst]
      [lindex [$net getITerms] 0] disconnect
      odb::dbNet_destroy $net
      remove_unloaded $driver
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "[$net getName] has no driver"
}

proc port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  return $net
}

proc feed_block_input {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach load [$old getITerms] {
    if {[$load isInputSignal]} {
      return
    }
    lappend drivers [$load getInst]
  }
  odb::dbNet_destroy $old
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

# The next element of a chain on a net: a scan flop's SI, a lockup latch's D,
# a partition's scan input or a scan output port, reached through buffers,
# inverters and the scan_en gates ahead of the partitions (input A).
# Functional loads of the same net are passed by. Returns
# {kind iterm_or_bterm buffers}.
proc chain_next {net {depth 0}} {
  global lockup_cell
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port $bterm {}]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      return [list flop $iterm {}]
    }
    if {$master eq $lockup_cell && $pin eq "D"} {
      return [list latch $iterm {}]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
      return [list block $iterm {}]
    }
  }
  if {$depth >= 6} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB)} $master]
        && !([string match AND2* $master] && [[$iterm getMTerm] getName] eq "A")} {
      continue
    }
    foreach item [$inst getITerms] {
      if {[$item getIoType] eq "OUTPUT"} {
        set found [chain_next [$item getNet] [expr {$depth + 1}]]
        if {[llength $found] > 0} {
          lassign $found kind end buffers
          return [list $kind $end [concat $inst $buffers]]
        }
      }
    }
  }
  return {}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives nothing"
}

# Reorders the flops between two lockup latches (or a port) by the leaf of
# the clock tree that drives them, so that a shift path seldom leaves its
# leaf. Hold then needs padding only where the chain moves to another leaf.
proc restitch_by_leaf {start_net} {
  set net $start_net
  set segment {}
  set buffers {}
  set segment_input ""
  set moved 0
  while {1} {
    set found [chain_next $net]
    if {[llength $found] == 0} {
      error "the chain from [$start_net getName] breaks at net [$net getName]"
    }
    lassign $found kind end path
    lappend buffers {*}$path
    if {$kind eq "flop"} {
      if {$segment_input eq ""} {
        set segment_input [$end getNet]
      }
      set flop [$end getInst]
      lappend segment $flop
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $segment] > 1} {
      set ordered [keep_sync_inside [order_by_leaf $segment]]
      set previous $segment_input
      foreach flop $ordered {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
      }
      $end disconnect
      $end connect $previous
      incr moved [llength $segment]
    }
    if {$kind ne "latch"} {
      break
    }
    set net [output_net [$end getInst]]
    set segment {}
    set segment_input ""
  }
  remove_idle_buffers $buffers
  return $moved
}

proc order_by_leaf {flops} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set leaders {}
  dict for {name members} $groups {
    lappend leaders [lindex [order_by_location $members] 0]
  }
  set ordered {}
  foreach leader [order_by_location $leaders] {
    set name [[[$leader findITerm CLK] getNet] getName]
    lappend ordered {*}[order_by_location [dict get $groups $name]]
  }
  return $ordered
}

proc remove_idle_buffers {buffers} {
  foreach inst [lreverse $buffers] {
    set net [output_net $inst]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}
