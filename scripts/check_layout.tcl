# targets by level
set targets {
  ptg_pipe {
    utilization 52 utilization_tolerance 2 aspect 1.6 aspect_tolerance 0.02
    max_routing_layer M5 max_supply_layer M5 chains 4
    south_ports {cap_* pclk prst_n}
  }
  towhee_ptg {
    die_width 570.024 die_height 186.6 die_tolerance 0.01 max_channel 12
    max_routing_layer M7 max_supply_layer M9 chains 16
    south_ports {cap*_* pclk* prst_n*}
  }
}

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

foreach name {CHECK_LEVEL CHECK_DEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
if {![dict exists $targets $level]} {
  puts "FAIL no targets for level $level"
  exit 1
}
set target [dict get $targets $level]
foreach file [list $def_file flow/$level/settings.tcl flow/common/platform.tcl] {
  if {![file readable $file]} {
    puts "FAIL cannot read $file"
    exit 1
  }
}

source flow/common/platform.tcl
source flow/$level/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [lindex [macro_views $master] 0]
}
if {$level eq "towhee_ptg"} {
  if {![info exists ::env(CHECK_BLOCK_LEF)] || ![file readable $::env(CHECK_BLOCK_LEF)]} {
    puts "FAIL the partition's abstract (CHECK_BLOCK_LEF) cannot be read"
    exit 1
  }
  read_lef $::env(CHECK_BLOCK_LEF)
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]

# size and utilization
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[dict exists $target utilization]} {
  set utilization [expr {100.0 * $cell_area / ($core_width * $core_height)}]
  set aspect [expr {$core_width / $core_height}]
  set line [format "utilization %.1f%% (target %s), aspect %.3f (target %s)" $utilization \
    [dict get $target utilization] $aspect [dict get $target aspect]]
  if {abs($utilization - [dict get $target utilization]) > [dict get $target utilization_tolerance]
      || abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
    fail $line
  } else {
    pass $line
  }
}
if {[dict exists $target die_width]} {
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set tolerance [dict get $target die_tolerance]
  set line [format "die %.1f x %.1f um (target about %s x %s)" $width $height \
    [dict get $target die_width] [dict get $target die_height]]
  if {abs($width / [dict get $target die_width] - 1) > $tolerance
      || abs($height / [dict get $target die_height] - 1) > $tolerance} {
    fail $line
  } else {
    pass $line
  }
}

# placement status
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  fail "$unplaced instances are not placed"
} else {
  pass "every instance is placed"
}

# macros and halos
if {![info exists macro_halo] || $macro_halo <= 0} {
  fail "the settings give no macro halo"
  set macro_halo 0
}
set halo [expr {round($macro_halo * [$tech getDbUnitsPerMicron])}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed ([$macro getPlacementStatus])"
  }
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders 0
  foreach inst [$block getInsts] {
    if {$inst eq $macro || [[$inst getMaster] isBlock]} {
      continue
    }
    set other [$inst getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
  foreach row [$block getRows] {
    set other [$row getBBox]
    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
      incr intruders
    }
  }
  if {$intruders > 0} {
    fail "$intruders cells or rows inside the $macro_halo um halo of $name"
  } else {
    pass "$name ([$macro getOrient]) keeps a $macro_halo um halo"
  }
}

# macro pairs facing each other
proc pin_middle_x {macro} {
  set sum 0.0
  set count 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}
foreach {first second} $macro_pairs {
  set pair {}
  foreach pattern [list $first $second] {
    set found {}
    foreach macro $macros {
      if {[string match $pattern [$macro getName]]} {
        lappend found $macro
      }
    }
    lappend pair $found
  }
  if {[llength [lindex $pair 0]] != [llength [lindex $pair 1]] || [llength [lindex $pair 0]] == 0} {
    fail "macros $first and $second do not pair up"
    continue
  }
  foreach a [lindex $pair 0] b [lindex $pair 1] {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    set middle_a [expr {([$box_a xMin] + [$box_a xMax]) / 2.0}]
    set middle_b [expr {([$box_b xMin] + [$box_b xMax]) / 2.0}]
    set faces_a [expr {([pin_middle_x $a] - $middle_a) * ($middle_b - $middle_a) > 0}]
    set faces_b [expr {([pin_middle_x $b] - $middle_b) * ($middle_a - $middle_b) > 0}]
    if {$faces_a && $faces_b} {
      pass "[$a getName] and [$b getName] face their pins to each other"
    } else {
      fail "[$a getName] ([$a getOrient]) and [$b getName] ([$b getOrient]) do not face their pins to each other"
    }
  }
}

# pin edges and layers
set max_layer [$tech findLayer [dict get $target max_routing_layer]]
set top_routing_level [$max_layer getRoutingLevel]
set wrong_side {}
set wrong_layer {}
set south_x {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong_side "$name (no pin)"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set box [[lindex $pins 0] getBBox]
  set south 0
  foreach pattern [dict get $target south_ports] {
    if {[string match $pattern $name]} {
      set south 1
    }
  }
  if {$south && [$box yMin] != [$die yMin]} {
    lappend wrong_side "$name (not south)"
  }
  if {!$south && [$box yMax] != [$die yMax]} {
    lappend wrong_side "$name (not north)"
  }
  if {[[$shape getTechLayer] getRoutingLevel] > $top_routing_level} {
    lappend wrong_layer $name
  }
  dict set south_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}
if {[llength $wrong_side] > 0} {
  fail "[llength $wrong_side] pins on the wrong edge, such as [lrange $wrong_side 0 4]"
} else {
  pass "every pin is on its edge"
}
if {[llength $wrong_layer] > 0} {
  fail "[llength $wrong_layer] pins above [$max_layer getName], such as [lrange $wrong_layer 0 4]"
} else {
  pass "no pin above [$max_layer getName]"
}

# capture bit order
set buses {}
foreach name [dict keys $south_x] {
  if {[regexp {^(cap[0-9]*_data)\[([0-9]+)\]$} $name -> bus bit]} {
    dict lappend buses $bus [list $bit [dict get $south_x $name]]
  }
}
foreach bus [dict keys $buses] {
  set previous -1
  set ordered 1
  foreach item [lsort -integer -index 0 [dict get $buses $bus]] {
    if {[lindex $item 1] <= $previous} {
      set ordered 0
    }
    set previous [lindex $item 1]
  }
  if {$ordered} {
    pass "$bus in bit order along the south edge"
  } else {
    fail "$bus is not in bit order along the south edge"
  }
}

# pclk in the middle
if {$level eq "ptg_pipe"} {
  set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set offset [microns [expr {abs([dict get $south_x pclk] - $middle)}]]
  if {$offset > $south_pitch} {
    fail [format "pclk lies %.2f um from the middle of the south edge" $offset]
  } else {
    pass "pclk in the middle of the south edge"
  }
}

# partition row and channels
if {$level eq "towhee_ptg"} {
  set pipes {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] eq $block_master} {
      lappend pipes [list [[$macro getBBox] xMin] $macro]
    }
  }
  set pipes [lsort -integer -index 0 $pipes]
  if {[llength $pipes] != 4} {
    fail "[llength $pipes] partitions, not four"
  }
  set previous ""
  set n 0
  foreach item $pipes {
    set pipe [lindex $item 1]
    set box [$pipe getBBox]
    if {[$pipe getName] ne "u_pipe$n"} {
      fail "[$pipe getName] stands in place $n from the west"
    }
    if {$previous ne ""} {
      set channel [microns [expr {[$box xMin] - [$previous xMax]}]]
      if {$channel > [dict get $target max_channel] || [$box yMin] != [$previous yMin]} {
        fail [format "channel of %.2f um before %s, or out of the row" $channel [$pipe getName]]
      } else {
        pass [format "channel of %.2f um before %s" $channel [$pipe getName]]
      }
    }
    if {[microns [expr {[$box yMin] - [$core yMin]}]] > $south_strip + 2.16} {
      fail "[$pipe getName] does not stand on the south edge"
    }
    foreach macro $macros {
      if {[string match *u_queue$n.* [$macro getName]]} {
        set ram [$macro getBBox]
        if {[$ram xMin] < [$box xMin] || [$ram xMax] > [$box xMax] || [$ram yMin] < [$box yMax]} {
          fail "[$macro getName] is not above [$pipe getName]"
        }
      }
    }
    set astray {}
    foreach name [dict keys $south_x] {
      if {[regexp "^(cap${n}_|pclk$n\$|prst_n$n\$)" $name]} {
        set x [dict get $south_x $name]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend astray $name
        }
      }
    }
    if {[llength $astray] > 0} {
      fail "[llength $astray] capture ports of [$pipe getName] are not under it, such as [lrange $astray 0 2]"
    } else {
      pass "capture ports of [$pipe getName] under it, its queue macros above it"
    }
    set previous $box
    incr n
  }
}

# routing layers
if {$max_routing_layer ne [dict get $target max_routing_layer]} {
  fail "the flow routes up to $max_routing_layer, the specification's top layer is [dict get $target max_routing_layer]"
} else {
  pass "the flow routes $min_routing_layer to $max_routing_layer"
}
set supply_limit [[$tech findLayer [dict get $target max_supply_layer]] getRoutingLevel]
set high_supply {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getRoutingLevel] > $supply_limit} {
        lappend high_supply [[$shape getTechLayer] getName]
      }
    }
  }
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    foreach shape [[$net getWire] getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_routing_level} {
        lappend high_supply [[$shape getTechLayer] getName]
      }
    }
  }
}
if {[llength $high_supply] > 0} {
  fail "wires on [lsort -unique $high_supply], above the layers allowed"
} else {
  pass "supply wires up to [dict get $target max_supply_layer], signal wires up to [$max_layer getName]"
}

# scan flops and chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return unknown
}
proc scan_successors {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend found [list flop $inst]
      } elseif {$pin eq "D" && [string match DLL* $master]} {
        lappend found [list lockup $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block $iterm]
      } elseif {[regexp {^(BUF|INV|HB|AND2)} $master] && $pin eq "A"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set scan_flops {}
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|SDF)} $master] && !([string match DFFASRHQN* $master] && [string match $reset_sync_pattern [$inst getName]])} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  fail "[llength $plain] flops without scan, such as [lrange $plain 0 2]"
} else {
  pass "all [llength $scan_flops] flops but the reset synchronizers are scan flops"
}

set stitched 0
for {set k 0} {$k < [dict get $target chains]} {incr k} {
  set bterm [$block findBTerm scan_in\[$k\]]
  if {$bterm eq "NULL"} {
    fail "no port scan_in\[$k\]"
    continue
  }
  if {[$bterm getNet] ne "NULL" && [llength [scan_successors [$bterm getNet]]] > 0} {
    set stitched 1
  }
}
if {!$stitched} {
  puts "note scan chains are not stitched yet"
} else {
  set chained {}
  set blocks_entered {}
  for {set k 0} {$k < [dict get $target chains]} {incr k} {
    set net [[$block findBTerm scan_in\[$k\]] getNet]
    set root ""
    set latched 1
    set last_flop ""
    set length 0
    set ending ""
    while {$ending eq ""} {
      set next [scan_successors $net]
      if {[llength $next] != 1} {
        set ending "[llength $next] successors after $length elements"
        break
      }
      lassign [lindex $next 0] kind item
      switch $kind {
        flop {
          if {[dict exists $chained [$item getName]]} {
            set ending "a loop at [$item getName]"
            break
          }
          dict set chained [$item getName] $k
          set flop_root [clock_root [$item findITerm CLK]]
          if {$root ne "" && $flop_root ne $root && !$latched} {
            set ending "no lockup latch between $root and $flop_root before [$item getName]"
            break
          }
          set root $flop_root
          set latched 0
          set last_flop [$item getName]
          incr length
          set net [[$item findITerm QN] getNet]
        }
        lockup {
          set latched 1
          set net [[$item findITerm Q] getNet]
        }
        block {
          set inst [$item getInst]
          set pin [[$item getMTerm] getName]
          regexp {\[([0-9]+)\]} $pin -> block_chain
          if {!$latched} {
            set ending "no lockup latch before [$inst getName]/$pin"
            break
          }
          set net [[$inst findITerm scan_out\[$block_chain\]] getNet]
          set root [$inst getName]
          set latched 1
          lappend blocks_entered "$k [$inst getName] $block_chain"
        }
        port {
          if {[$item getName] ne "scan_out\[$k\]"} {
            set ending "it reaches [$item getName]"
          } elseif {[string match $sync_first_stage_pattern $last_flop]} {
            set ending "it ends on the synchronizer stage $last_flop"
          } else {
            set ending done
          }
        }
      }
    }
    if {$ending eq "done"} {
      pass "chain $k runs from scan_in\[$k\] to scan_out\[$k\] through $length flops"
    } else {
      fail "chain $k is broken: $ending"
    }
  }
  foreach entry $blocks_entered {
    lassign $entry k inst block_chain
    if {$inst ne "u_pipe[expr {$k / 4}]" || $block_chain != $k % 4} {
      fail "chain $k enters $inst at scan_in\[$block_chain\]"
    }
  }
  set missing [expr {[llength $scan_flops] - [dict size $chained]}]
  if {$missing > 0} {
    fail "$missing scan flops are in no chain"
  } else {
    pass "every scan flop is in a chain"
  }
}

if {$failures > 0} {
  puts "$failures checks failed"
  exit 1
}
puts "all layout checks passed"
