source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set build_dir $::env(BUILD_DIR)
set design $::env(LEVEL)

# libraries, one corner or several
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [corner_libraries $name] {
      read_liberty -corner $name $lib
    }
    foreach master $macro_masters {
      read_liberty -corner $name [lindex [macro_views $master] 1]
    }
    if {[info exists ::env(BLOCK_VIEWS)]} {
      read_liberty -corner $name [format $::env(BLOCK_VIEWS) $name]
    }
  }
} else {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty [lindex [macro_views $master] 1]
  }
  if {[info exists ::env(BLOCK_VIEWS)]} {
    read_liberty [format $::env(BLOCK_VIEWS) $corner]
  } elseif {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
  }
}

# design
if {[file extension $::env(INPUT)] eq ".v"} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach master $macro_masters {
    read_lef [lindex [macro_views $master] 0]
  }
  if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
  }
  read_verilog $::env(INPUT)
  link_design $design
} else {
  read_db $::env(INPUT)
}

# the partition's own clock latencies, which the top's constraints count in
if {[info exists ::env(BLOCK_VIEWS)]} {
  set channel [open [file dirname $::env(BLOCK_VIEWS)]/clock_latency.txt]
  set block_latency {}
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 5 && ![string match #* $line]} {
      dict set block_latency [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $channel
}

# a constraint that matches nothing is only a warning to the timer, so the
# stage stops on it here
if {![info exists skip_constraints]} {
  tee -quiet -variable sdc_log [list read_sdc $::env(SDC)]
  puts -nonewline $sdc_log
  foreach line [split $sdc_log \n] {
    if {[regexp {not found|does nothing|is left out|no path can} $line]} {
      error "constraint matches nothing: $line"
    }
  }
}

source $rc_tcl
set_dont_use $dont_use_cells
# The delay cells are freed for hold repair, which pads with about two thirds
# of the area of plain buffers then. HB4xp67 stays barred, because the router
# reaches its input only with an M1 corner spacing fault.
unset_dont_use [get_lib_cells {*/HB1xp67* */HB2xp67* */HB3xp67*}]

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb
  write_def $build_dir/$name.def
}

proc report_stage {name} {
  global build_dir
  set report $build_dir/reports/$name.rpt
  file mkdir [file dirname $report]
  tee -quiet -file $report {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $report {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $report {report_tns -digits 1}
  tee -quiet -append -file $report {report_wns -digits 1}
  tee -quiet -append -file $report {report_design_area}
  tee -quiet -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set summary [format "%s: worst slack %.1f ps, tns %.1f ps, hold %.1f ps, %d cells, %.1f%% slvt" $name \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] $cells [expr {100.0 * $slvt / $cells}]]
  puts $summary
  set channel [open $report a]
  puts $channel $summary
  close $channel
}

proc count_clock_gates {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc check_clock_gates {} {
  set expected [[odb::dbIntProperty_find [ord::get_db_block] clock_gates] getValue]
  set count [count_clock_gates]
  if {$count != $expected} {
    error "the netlist had $expected clock gates, the layout has $count"
  }
}

proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] supply pins are unconnected, such as [lrange $open 0 4]"
  }
}
