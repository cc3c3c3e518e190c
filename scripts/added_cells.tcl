# Lists every standard cell of one stage of the top's layout with the net
# group that it serves, for the count of cells that each step adds after
# synthesis (scripts/added_cells.py compares the stages).
#
# A cell that synthesis did not make is traced through the cells that synthesis
# did not make either, up to the net's source and down to its sinks, and the
# group is named from what lies at both ends: a port, a queue macro, a
# partition pin, or a synthesized cell of one of the top's units.
#
# Environment: ADDED_DB (a stage's database), ADDED_SYNTH (the names of the
# synthesized instances, one a line; empty to write them from this stage),
# ADDED_OUT (the list written).

proc stop {message} {
  puts "added_cells: FAIL $message"
  exit 1
}

foreach name {ADDED_DB ADDED_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file readable $::env(ADDED_DB)]} {
  stop "cannot read $::env(ADDED_DB)"
}
if {[catch {read_db $::env(ADDED_DB)} message]} {
  stop "cannot read $::env(ADDED_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "towhee_ptg"} {
  stop "$::env(ADDED_DB) holds no towhee_ptg"
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

proc is_physical {master} {
  return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}
    || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
    || [string match DECAP* [$master getName]]}]
}

# the synthesized instances
set write_synth [expr {![info exists ::env(ADDED_SYNTH)] || $::env(ADDED_SYNTH) eq ""}]
array set synthesized {}
if {!$write_synth} {
  if {![file readable $::env(ADDED_SYNTH)]} {
    stop "cannot read $::env(ADDED_SYNTH)"
  }
  set channel [open $::env(ADDED_SYNTH)]
  foreach name [split [read $channel] \n] {
    if {$name ne ""} {
      set synthesized($name) 1
    }
  }
  close $channel
  if {[array size synthesized] == 0} {
    stop "$::env(ADDED_SYNTH) names no instance"
  }
}

# the unit of a synthesized cell: the first level of its hierarchical name
proc unit_of {name} {
  if {[regexp {^(u_[a-z_]+)[0-9]*[./]} $name all unit]} {
    return $unit
  }
  return top
}

proc is_added {inst} {
  global synthesized write_synth
  if {$write_synth} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    return 0
  }
  return [expr {![info exists synthesized([$inst getName])]}]
}

# the kind of a pin at one end of a traced net
proc port_kind {name} {
  foreach {pattern kind} {
    cap* capture pclk* pclk prst_n* pipe_reset cclk cclk crst_n core_reset egr_* egress
    s_axil_* axi scan_* scan test_mode scan aclk_phase aclk
  } {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  return port
}

proc iterm_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* [$master getName]]} {
    return queue_ram
  }
  if {[$master isBlock]} {
    if {[regexp {^(cfg|sts)} $pin]} {
      return partition_settings
    }
    if {[regexp {^(scan)} $pin]} {
      return scan
    }
    return partition
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq "top"} {
    # a flattened cell: the comparison finds its unit from its neighbours
    return "cell:[$inst getName]"
  }
  return $unit
}

# the source of a net through added cells
proc source_of {net} {
  set seen 0
  while {$net ne "NULL" && [incr seen] < 200} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [port_kind [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return none
    }
    set inst [$driver getInst]
    if {![is_added $inst]} {
      return [iterm_kind $driver]
    }
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq "NULL"} {
      return tie
    }
    set net $next
  }
  return none
}

# the kinds of a net's sinks through added cells
proc sinks_of {net {depth 0}} {
  set kinds {}
  if {$depth > 60} {
    return $kinds
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend kinds [port_kind [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![is_added $inst]} {
      lappend kinds [iterm_kind $iterm]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend kinds {*}[sinks_of [$out getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $kinds]
}

# with the synthesized names, the neighbours of each flattened cell
if {$write_synth} {
  set edges [open $::env(ADDED_OUT).edges w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical $master] || [unit_of [$inst getName]] ne "top"} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[llength [$net getITerms]] > 64} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName]} {
          lappend neighbours $name
        }
      }
    }
    puts $edges "[$inst getName]\t[join [lsort -unique $neighbours] ,]"
  }
  close $edges
}

set channel [open $::env(ADDED_OUT) w]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical $master]} {
    continue
  }
  incr count
  set name [$inst getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {$write_synth || ![is_added $inst]} {
    puts $channel [format "%s\t%s\t%.5f\tsynthesized\t%s\t-" $name [$master getName] $area [unit_of $name]]
    continue
  }
  # an added cell: its own input net and output net
  set in NULL
  set out NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && $in eq "NULL"} {
      set in [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out [$iterm getNet]
    }
  }
  set source [expr {$in eq "NULL" ? "tie" : [source_of $in]}]
  set sinks [expr {$out eq "NULL" ? "none" : [join [sinks_of $out] ,]}]
  if {$sinks eq ""} {
    set sinks none
  }
  set box [$inst getBBox]
  puts $channel [format "%s\t%s\t%.5f\t%s\t%s\t%.2f,%.2f" $name [$master getName] $area $source $sinks \
    [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
}
close $channel
if {$count == 0} {
  stop "$::env(ADDED_DB) holds no standard cell"
}
puts "added_cells: PASS $count cells listed in $::env(ADDED_OUT)"
