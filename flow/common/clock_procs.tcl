proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

proc is_partition {inst} {
  return [expr {[info exists ::block_master] && [[$inst getMaster] getName] eq $::block_master}]
}

proc clock_pin_names {inst} {
  set names {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "CLOCK" || [regexp {^(r|w)?clk$} [$mterm getName]]} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# late arrival of the rising edge at every register and macro clock pin of a
# clock, from its port, without derates
proc clock_latencies {clock} {
  set pins [all_registers -clock $clock -clock_pins]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst] && ![is_partition $inst]} {
      foreach name [clock_pin_names $inst] {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  set latencies {}
  foreach pin [lsort -unique $pins] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    set master [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $master] || ([info exists ::block_master] && $master eq $::block_master)} {
      continue
    }
    lappend latencies [get_property $pin arrival_max_rise]
  }
  return $latencies
}

proc latency_figures {clock} {
  set latencies [clock_latencies $clock]
  if {[llength $latencies] == 0} {
    error "clock $clock reaches no register"
  }
  set minimum [tcl::mathfunc::min {*}$latencies]
  set maximum [tcl::mathfunc::max {*}$latencies]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  return [list [llength $latencies] $minimum $mean $maximum]
}

proc report_latencies {clocks} {
  foreach clock $clocks {
    lassign [latency_figures $clock] count minimum mean maximum
    puts [format "%s: %d sinks, latency %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
      $clock $count $minimum $maximum $mean [expr {$maximum - $minimum}]]
  }
}

proc latest_sink {clock} {
  return [lindex [latency_figures $clock] 3]
}

proc iterm_names {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $names
}

# Buffers are added in front of the given clock pins, coarse ones while the
# next would still land under the middle of the window, then fine ones until
# the measure (a command that returns the latest latency) reaches its low end.
proc pad_clock_pins {pins location coarse fine low high measure name {estimate 1}} {
  set middle [expr {($low + $high) / 2.0}]
  set step 40.0
  set added 0
  if {$estimate} {
    estimate_parasitics -placement
  }
  set latest [{*}$measure]
  puts [format "%s: %.1f ps before the delay" $name $latest]
  while {$latest < $low} {
    if {$added >= 60} {
      error "$name still at $latest ps after $added buffers"
    }
    set cell [expr {$latest + $step <= $middle ? $coarse : $fine}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
      -buffer_name ${name}_delay_$added -net_name ${name}_delayed_$added
    incr added
    if {$estimate} {
      estimate_parasitics -placement
    }
    set before $latest
    set latest [{*}$measure]
    puts [format "%s: %.1f ps after %d buffers, the last %s" $name $latest $added $cell]
    if {$cell eq $coarse} {
      set step [expr {$latest - $before}]
    }
  }
  if {$latest > $high} {
    error [format "%s latency %.1f ps is over %.1f ps" $name $latest $high]
  }
  puts [format "%s: %d delay buffers, latest sink at %.1f ps" $name $added $latest]
}

proc pin_location {pin_box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}]]
}

# delay between a port and the whole tree behind it, placed beside the
# tree's root, which the port keeps driving over the same wire
proc pad_clock_root {clock port_name coarse fine low high} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  set pins [iterm_names $net]
  set x 0
  set y 0
  foreach iterm [$net getITerms] {
    lassign [iterm_location $iterm] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count [llength [$net getITerms]]
  set location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]]
  pad_clock_pins $pins $location $coarse $fine $low $high [list latest_sink $clock] $port_name
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# {pin min max} of each partition pin that a clock reaches: the arrival at
# the pin plus the partition's own earliest and latest sink
proc partition_latencies {clock} {
  global block_master block_latency partition_clocks
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} {
        continue
      }
      set inner [dict get $partition_clocks $clock]
      lassign [dict get $block_latency $inner] count minimum mean maximum
      set arrival [get_property $pin arrival_max_rise]
      lappend found [list [get_full_name $pin] [expr {$arrival + $minimum}] [expr {$arrival + $maximum}]]
    }
  }
  return $found
}

proc latest_in_partitions {clock} {
  set latest -1e9
  foreach item [partition_latencies $clock] {
    set latest [expr {max($latest, [lindex $item 2])}]
  }
  return $latest
}

proc report_hierarchy_latencies {clocks} {
  foreach clock $clocks {
    set earliest 1e9
    set latest -1e9
    if {[llength [clock_latencies $clock]] > 0} {
      lassign [latency_figures $clock] count earliest mean latest
      puts [format "%s: %d sinks at this level, latency %.1f to %.1f ps, mean %.1f" \
        $clock $count $earliest $latest $mean]
    }
    foreach item [partition_latencies $clock] {
      lassign $item pin minimum maximum
      puts [format "%s: %s and its registers, %.1f to %.1f ps" $clock $pin $minimum $maximum]
      set earliest [expr {min($earliest, $minimum)}]
      set latest [expr {max($latest, $maximum)}]
    }
    puts [format "%s: %.1f to %.1f ps across the hierarchy, skew %.1f ps" \
      $clock $earliest $latest [expr {$latest - $earliest}]]
  }
}
