set caps {
  ptg_pipe {pclk 595 cclk 595}
  towhee_ptg {pclk0 595 pclk1 595 pclk2 595 pclk3 595 cclk 595 aclk 420}
}
set skew_limit 80.0
set hierarchy_limit 100.0

# aclk is measured from the cclk pin, like the tree that makes it
set reference_ports {aclk cclk}

# the partition clock behind each top clock
set partition_clocks {pclk0 pclk pclk1 pclk pclk2 pclk pclk3 pclk cclk cclk}

proc stop {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

proc need_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  if {![file readable $::env($name)]} {
    stop "cannot read $::env($name) ($name)"
  }
  return $::env($name)
}

proc number {value what} {
  if {![string is double -strict $value] || abs($value) > 1e6} {
    stop "no figure for $what (got '$value')"
  }
  return $value
}

foreach name {CHECK_LEVEL CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set corner $::env(CORNER)
if {![dict exists $caps $level]} {
  stop "no clock targets for level $level"
}
if {$corner ni {slow typical fast}} {
  stop "CORNER is $corner, not slow, typical or fast"
}
set def_file [need_file CHECK_DEF]
set sdc_file [need_file CHECK_SDC]
foreach file [list flow/common/platform.tcl flow/$level/settings.tcl] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# one corner per session, because a generated clock's latency mixes corners
set ::env(FLOW_DIR) [file normalize flow]
source flow/common/platform.tcl
source flow/$level/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [lindex [macro_views $master] 0]
}
foreach lib $corner_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [lindex [macro_views $master] 1]
}
set partition_master ""
if {[info exists block_master]} {
  set partition_master $block_master
  read_lef [need_file CHECK_BLOCK_LEF]
  read_liberty [need_file CHECK_BLOCK_LIB]
}
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  stop "cannot read $sdc_file: $message"
}
source $rc_tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [need_file CHECK_SPEF]
  set parasitics "extracted ($::env(CHECK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# nominal delays on the built tree
set_propagated_clock [all_clocks]
unset_timing_derate

proc arrival {pin} {
  return [number [get_property $pin arrival_max_rise] "the clock at [get_full_name $pin]"]
}

# sinks and partition taps by clock
set block [ord::get_db_block]
set macro_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      continue
    }
    if {[$master getName] eq $partition_master} {
      lappend partition_pins $pin
    } else {
      lappend macro_pins $pin
    }
  }
}

set clocks [dict get $caps $level]
set design_clocks [lmap clock [all_clocks] {get_name $clock}]
foreach name $design_clocks {
  if {![dict exists $clocks $name]} {
    stop "the constraints define clock $name, which has no target at $level"
  }
}
foreach name [dict keys $clocks] {
  if {$name ni $design_clocks} {
    stop "the constraints define no clock $name"
  }
}

set figures {}
set taps {}
foreach name [dict keys $clocks] {
  set clock [get_clocks $name]
  if {[dict exists $reference_ports $name]} {
    set port [get_ports [dict get $reference_ports $name]]
  } else {
    set port [get_ports [get_full_name [get_property $clock sources]]]
  }
  set origin [arrival [sta::get_port_pin $port]]

  set latencies {}
  set pins [all_registers -clock $name -clock_pins]
  lappend pins {*}$macro_pins
  # a register behind the aclk gate is listed under cclk too, but only aclk reaches it
  foreach pin [lsort -unique $pins] {
    if {$pin in $partition_pins || $name ni [lmap item [get_property $pin clocks] {get_name $item}]} {
      continue
    }
    lappend latencies [expr {[arrival $pin] - $origin}]
  }
  foreach pin $partition_pins {
    if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
      dict set taps $name [get_full_name $pin] [expr {[arrival $pin] - $origin}]
    }
  }
  if {[llength $latencies] == 0 && ![dict exists $taps $name]} {
    stop "clock $name reaches no register, macro or partition"
  }
  if {[llength $latencies] > 0} {
    set minimum [tcl::mathfunc::min {*}$latencies]
    set maximum [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    dict set figures $name [list [llength $latencies] $minimum $mean $maximum]
  }
}

# partition latencies, from the partition's own run at this corner
set partition_figures {}
if {[dict size $taps] > 0} {
  set channel [open [need_file CHECK_BLOCK_CLOCKS]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 6 || ![string is integer -strict [lindex $line 2]]} {
      close $channel
      stop "unparsed line in $::env(CHECK_BLOCK_CLOCKS): $line"
    }
    lassign $line name file_corner count minimum mean maximum
    if {$file_corner ne $corner} {
      close $channel
      stop "$::env(CHECK_BLOCK_CLOCKS) holds the $file_corner corner, not $corner"
    }
    dict set partition_figures $name [list $count [number $minimum $name] [number $mean $name] [number $maximum $name]]
  }
  close $channel
}

# report
puts "clock trees of $level at the $corner corner in $def_file"
puts "parasitics $parasitics, nominal delays, latency from the block pin (aclk from the cclk pin), in ps"
puts [format "  %-6s %6s %8s %8s %8s %7s %5s" clock sinks min mean max skew cap]
set misses {}
set worst_insertion {"" -1e9 0}
set worst_skew {"" -1e9}
dict for {name values} $figures {
  lassign $values count minimum mean maximum
  set skew [expr {$maximum - $minimum}]
  set cap [dict get $clocks $name]
  puts [format "  %-6s %6d %8.1f %8.1f %8.1f %7.1f %5d" $name $count $minimum $mean $maximum $skew $cap]
  if {$maximum > $cap} {
    lappend misses [format "%s insertion %.1f ps over %d" $name $maximum $cap]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew %.1f ps over %.0f" $name $skew $skew_limit]
  }
  if {$maximum - $cap > [lindex $worst_insertion 1] - [lindex $worst_insertion 2]} {
    set worst_insertion [list $name $maximum $cap]
  }
  if {$skew > [lindex $worst_skew 1]} {
    set worst_skew [list $name $skew]
  }
}

set worst_hierarchy {"" -1e9}
set hierarchy {}
if {[dict size $taps] > 0} {
  puts "across the hierarchy: partition pins plus the partition's own latency, with the top's own sinks"
  puts [format "  %-6s %-22s %8s %8s %8s %8s" clock pin pin min mean max]
  dict for {name pins} $taps {
    set inner [dict get $partition_clocks $name]
    if {![dict exists $partition_figures $inner]} {
      stop "$::env(CHECK_BLOCK_CLOCKS) has no figures for $inner"
    }
    lassign [dict get $partition_figures $inner] inner_count inner_min inner_mean inner_max
    set lows {}
    set highs {}
    set count 0
    set total 0.0
    if {[dict exists $figures $name]} {
      lassign [dict get $figures $name] own_count own_min own_mean own_max
      lappend lows $own_min
      lappend highs $own_max
      set count $own_count
      set total [expr {$own_count * $own_mean}]
    }
    dict for {pin latency} $pins {
      puts [format "  %-6s %-22s %8.1f %8.1f %8.1f %8.1f" $name $pin $latency [expr {$latency + $inner_min}] \
        [expr {$latency + $inner_mean}] [expr {$latency + $inner_max}]]
      lappend lows [expr {$latency + $inner_min}]
      lappend highs [expr {$latency + $inner_max}]
      incr count $inner_count
      set total [expr {$total + $inner_count * ($latency + $inner_mean)}]
    }
    set minimum [tcl::mathfunc::min {*}$lows]
    set maximum [tcl::mathfunc::max {*}$highs]
    set mean [expr {$total / $count}]
    set skew [expr {$maximum - $minimum}]
    set cap [dict get $clocks $name]
    dict set hierarchy $name [list $count $minimum $mean $maximum]
    puts [format "  %-6s %-22s %8s %8.1f %8.1f %8.1f   skew %.1f, cap %d" $name "all sinks" "" \
      $minimum $mean $maximum $skew $cap]
    if {$maximum > $cap} {
      lappend misses [format "%s insertion %.1f ps over %d through the partitions" $name $maximum $cap]
    }
    if {$skew > $hierarchy_limit} {
      lappend misses [format "%s skew across the hierarchy %.1f ps over %.0f" $name $skew $hierarchy_limit]
    }
    if {$maximum - $cap > [lindex $worst_insertion 1] - [lindex $worst_insertion 2]} {
      set worst_insertion [list $name $maximum $cap]
    }
    if {$skew > [lindex $worst_hierarchy 1]} {
      set worst_hierarchy [list $name $skew]
    }
  }
}

# figures for the top's run and the hand-off reports
if {[info exists ::env(CHECK_CLOCKS_OUT)] && $::env(CHECK_CLOCKS_OUT) ne ""} {
  set channel [open $::env(CHECK_CLOCKS_OUT) w]
  puts $channel "# generated by scripts/clock_report.tcl from $def_file"
  puts $channel "# parasitics $parasitics"
  puts $channel "# clock corner sinks min mean max (ps)"
  dict for {name values} $figures {
    puts $channel [format "%s %s %d %.3f %.3f %.3f" $name $corner {*}$values]
  }
  close $channel
}

if {[info exists ::env(CHECK_HIERARCHY_OUT)] && $::env(CHECK_HIERARCHY_OUT) ne ""} {
  if {[dict size $taps] == 0} {
    stop "CHECK_HIERARCHY_OUT is set, but no clock reaches a partition in $def_file"
  }
  set channel [open $::env(CHECK_HIERARCHY_OUT) w]
  puts $channel "# generated by scripts/clock_report.tcl from $def_file"
  puts $channel "# parasitics $parasitics"
  puts $channel "# partition figures $::env(CHECK_BLOCK_CLOCKS)"
  puts $channel "# clock corner sinks min mean max (ps), the partitions' sinks with the top's own"
  dict for {name values} $hierarchy {
    puts $channel [format "%s %s %d %.3f %.3f %.3f" $name $corner {*}$values]
  }
  puts $channel "# pin partition-pin clock corner arrival (ps)"
  dict for {name pins} $taps {
    dict for {pin latency} $pins {
      puts $channel [format "pin %s %s %s %.3f" $pin $name $corner $latency]
    }
  }
  close $channel
}

set summary [format "%s %s: worst insertion %s %.1f ps (cap %d), worst skew %s %.1f ps (limit %.0f)" \
  $level $corner {*}$worst_insertion {*}$worst_skew $skew_limit]
if {[lindex $worst_skew 0] eq ""} {
  set summary [format "%s %s: worst insertion %s %.1f ps (cap %d)" $level $corner {*}$worst_insertion]
}
if {[lindex $worst_hierarchy 0] ne ""} {
  append summary [format ", across the hierarchy %s %.1f ps (limit %.0f)" {*}$worst_hierarchy $hierarchy_limit]
}
if {[llength $misses] > 0} {
  puts "misses: [join $misses {; }]"
  puts "clock_report: FAIL $summary"
  exit 1
}
puts "clock_report: PASS $summary"
