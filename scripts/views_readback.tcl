source $::env(FLOW_DIR)/common/platform.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl
set design $::env(LEVEL)
set check $::env(CHECK)

proc record {text} {
  puts "readback: $::check $::design $text"
}

proc fail {text} {
  error "readback: $::check $::design FAIL $text"
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Ports of the netlist's module, one name a bit. Every name in the header
# must be declared, and nothing else, so that a line that is not understood
# stops the check.
proc module_ports {file module} {
  set text [read_text $file]
  if {![regexp "(?:^|\n)module [string map {\\ \\\\} $module] \\((\[^;\]*)\\);" $text -> header]} {
    fail "$file has no module $module"
  }
  set names [lmap name [split $header ","] {string trim $name}]
  set ports {}
  set declared {}
  foreach {line direction msb lsb name} [regexp -all -inline -line {^ (input|output|inout) (?:\[(\d+):(\d+)\] )?(\S+);$} $text] {
    lappend declared $name
    if {$msb eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set index [expr {min($msb, $lsb)}]} {$index <= max($msb, $lsb)} {incr index} {
      dict set ports "$name\[$index\]" $direction
    }
  }
  if {[lsort $names] ne [lsort -unique $declared]} {
    fail "$file: the ports of $module in its header and its declarations differ"
  }
  return $ports
}

proc compare_sets {what first second} {
  set only_first [lmap name $first {expr {$name in $second ? [continue] : $name}}]
  set only_second [lmap name $second {expr {$name in $first ? [continue] : $name}}]
  if {[llength $only_first] > 0 || [llength $only_second] > 0} {
    fail "$what differ: [llength $only_first] only in the first, such as [lrange $only_first 0 3];\
      [llength $only_second] only in the second, such as [lrange $only_second 0 3]"
  }
}

proc signal_ports {ports} {
  lsort [dict keys [dict filter $ports value {[io]*put}]]
}

proc read_lefs {level_lef} {
  global tech_lef cell_lefs macro_masters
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
  read_lef $level_lef
}

proc master_pins {master} {
  set signal {}
  set supply {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supply [$mterm getName] [$mterm getSigType]
    } else {
      lappend signal [$mterm getName]
    }
  }
  return [list [lsort $signal] $supply]
}

proc read_libraries {} {
  global corner_libs macro_masters
  foreach lib $corner_libs {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty [lindex [macro_views $master] 1]
  }
  if {[info exists ::env(BLOCK_LIB)]} {
    read_liberty $::env(BLOCK_LIB)
  }
}

# Runs a reading command and fails on every warning or error that it gives,
# which is how the timer reports an object that it did not find, except
# those that match one of the allowed patterns.
proc read_cleanly {command {allowed {}}} {
  set ::reading $command
  with_output_to_variable text {
    if {[catch {uplevel #0 $::reading} message]} {
      puts "Error: $message"
    }
  }
  puts -nonewline $text
  set issues {}
  foreach line [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text] {
    if {![llength [lmap pattern $allowed {expr {[string match $pattern $line] ? 1 : [continue]}}]]} {
      lappend issues $line
    }
  }
  if {[llength $issues] > 0} {
    fail "[lindex $command 0] [file tail [lindex $command end]] gave [llength $issues] warnings or errors, the first: [lindex $issues 0]"
  }
}

# The tap cells stay in the netlist, as in the layout, and have no timing
# view, so the timer links them as black boxes.
set physical_only [list "*module $tap_cell not found*"]

switch $check {
  lef {
    set ports [module_ports $::env(VIEW_NETLIST) $design]
    read_lefs $::env(VIEW_LEF)
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      fail "$::env(VIEW_LEF) has no macro $design"
    }
    set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    lassign [master_pins $master] signal supply
    foreach {name type} {VDD POWER VSS GROUND} {
      if {![dict exists $supply $name] || [dict get $supply $name] ne $type} {
        fail "no pin $name of use $type"
      }
    }
    compare_sets "LEF pins and netlist ports" $signal [signal_ports $ports]
    set layers {}
    foreach box [$master getObstructions] {
      dict set layers [[$box getTechLayer] getName] 1
    }
    set routing {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
      if {[$layer getType] eq "ROUTING" && [dict exists $layers [$layer getName]]} {
        lappend routing [$layer getName]
      }
    }
    if {[llength $routing] == 0} {
      fail "no obstruction on a routing layer"
    }
    record [format "macro %s %.3f x %.3f um, %d signal pins equal to the netlist ports, supply pins %s, obstructions on %s" \
      $design $width $height [llength $signal] [dict keys $supply] $routing]
  }

  liberty {
    set ports [module_ports $::env(VIEW_NETLIST) $design]
    set library ${design}_$corner
    read_lef $tech_lef
    read_lef $::env(VIEW_LEF)
    read_cleanly [list read_liberty $::env(VIEW_LIB)]
    set cell [get_lib_cells -quiet $library/$design]
    if {$cell eq ""} {
      fail "$::env(VIEW_LIB) has no cell $library/$design"
    }

    set pins {}
    set clocks {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_pwr_gnd]} {
        continue
      }
      if {[get_property $port is_clock]} {
        lappend clocks [get_name $port]
      }
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend pins [get_name [$members next]]
        }
        $members finish
      } else {
        lappend pins [get_name $port]
      }
    }
    $iterator finish
    set pins [lsort $pins]
    lassign [master_pins [[ord::get_db] findMaster $design]] lef_pins
    compare_sets "Liberty pins and netlist ports" $pins [signal_ports $ports]
    compare_sets "Liberty pins and LEF pins" $pins $lef_pins

    # Two copies of the block on a chip, with the clocks shared and every
    # other port of its own.
    set directions {}
    set widths {}
    foreach {name direction} $ports {
      if {$direction ni {input output}} {
        continue
      }
      set bus $name
      set index -1
      regexp {^(.*)\[(\d+)\]$} $name -> bus index
      dict set directions $bus $direction
      dict set widths $bus [expr {max($index + 1, [dict exists $widths $bus] ? [dict get $widths $bus] : 0)}]
    }
    set names {}
    set declarations {}
    foreach bus [dict keys $directions] {
      set range [expr {[dict get $widths $bus] > 0 ? "\[[expr {[dict get $widths $bus] - 1}]:0\] " : ""}]
      foreach copy [expr {$bus in $clocks ? "shared" : "0 1"}] {
        set name [expr {$copy eq "shared" ? $bus : "b${copy}_$bus"}]
        lappend names $name
        lappend declarations "  [dict get $directions $bus] $range$name;"
      }
    }
    set wrapper $::env(READBACK_DIR)/chip_$library.v
    set channel [open $wrapper w]
    puts $channel "module chip ([join $names {, }]);"
    puts $channel [join $declarations \n]
    foreach copy {0 1} {
      set connections [lmap bus [dict keys $directions] {
        format ".%s(%s)" $bus [expr {$bus in $clocks ? $bus : "b${copy}_$bus"}]
      }]
      puts $channel "  $design u_block$copy ([join $connections {, }]);"
    }
    puts $channel "endmodule"
    close $channel
    read_cleanly [list read_verilog $wrapper]
    read_cleanly {link_design chip}
    set instances [llength [get_cells u_block*]]
    if {$instances != 2} {
      fail "the wrapper holds $instances copies of $design"
    }

    foreach clock $clocks {
      create_clock -name $clock -period 941 [get_ports $clock]
    }
    lassign [dict get {
      ptg_pipe {cclk rec_ready rec_valid}
      towhee_ptg {cclk egr_ready egr_valid}
    } $design] clock input output
    set_input_delay 0 -clock $clock [get_ports "b0_$input b1_$input"]
    set_output_delay 0 -clock $clock [get_ports "b0_$output b1_$output"]

    # The model's figures at its pins, in ps, on ideal clocks: the clock to
    # output delay and the setup and hold windows that the input must meet
    # around the clock edge. A path end lasts only until the next search,
    # so each is read at once.
    set figures {}
    foreach {name delay pin} [list setup max [get_pins u_block0/$input] hold min [get_pins u_block0/$input] \
        output max [get_ports b0_$output]] {
      set end [lindex [find_timing_paths -path_delay $delay -to $pin] 0]
      if {$end eq "" || (![$end is_check] && ![$end is_output_delay])} {
        fail "no $name path to [get_full_name $pin]"
      }
      dict set figures $name [list [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]] \
        [sta::time_sta_ui [$end slack]]]
    }
    set setup [expr {941 - [lindex [dict get $figures setup] 1]}]
    set hold [lindex [dict get $figures hold] 1]
    set clock_to_output [lindex [dict get $figures output] 0]
    report_checks -path_delay max -to [get_pins u_block0/$input] -digits 1
    report_checks -path_delay min -to [get_pins u_block0/$input] -digits 1
    report_checks -path_delay max -to [get_ports b0_$output] -digits 1
    record [format "%s: cell %s, %d pins equal to the LEF and netlist, clocks %s, two copies linked" \
      $corner $library [llength $pins] $clocks]
    record [format "%s: %s to %s %.1f ps, setup of %s %.1f ps, hold of %s %.1f ps, setup slack %.1f ps, hold slack %.1f ps" \
      $corner $clock $output $clock_to_output $input $setup $input $hold \
      [lindex [dict get $figures setup] 2] [lindex [dict get $figures hold] 2]]
    set channel [open $::env(READBACK_DIR)/arcs_$library.txt w]
    puts $channel [list $corner $clock_to_output $setup]
    close $channel
  }

  corners {
    set figures {}
    foreach file $::env(ARC_FILES) {
      lassign [read_text $file] name clock_to_output setup
      if {![string is double -strict $clock_to_output] || ![string is double -strict $setup]} {
        fail "$file holds no figures"
      }
      dict set figures $name [list $clock_to_output $setup]
    }
    foreach name {slow fast} {
      if {![dict exists $figures $name]} {
        fail "no figures of the $name view"
      }
    }
    lassign [dict get $figures slow] slow_output slow_setup
    lassign [dict get $figures fast] fast_output fast_setup
    if {$fast_output >= $slow_output || $fast_setup >= $slow_setup} {
      fail "the fast view is not faster: clock to output $fast_output against $slow_output ps,\
        setup $fast_setup against $slow_setup ps"
    }
    record [format "fast below slow: clock to output %.1f < %.1f ps, setup %.1f < %.1f ps" \
      $fast_output $slow_output $fast_setup $slow_setup]
  }

  spef {
    read_libraries
    read_cleanly [list read_verilog $::env(VIEW_NETLIST)]
    read_cleanly [list link_design $design] $physical_only
    read_cleanly [list read_spef $::env(VIEW_SPEF)]
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    puts $text
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $text \
        -> count drivers partial_count partial]} {
      fail "report_parasitic_annotation gave no counts"
    }
    set drivers [split [string trim $drivers] \n]
    set partial [split [string trim $partial] \n]
    if {[llength $drivers] != $count || [llength $partial] != $partial_count} {
      fail "report_parasitic_annotation listed other drivers than it counted"
    }

    # A driver without a load has no wire, so no parasitics either.
    set unloaded 0
    set missing {}
    foreach name [concat $drivers $partial] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
      if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr unloaded
      } else {
        lappend missing $name
      }
    }
    set nets [regexp -all -line {^\*D_NET } [read_text $::env(VIEW_SPEF)]]
    if {[llength $missing] > 0} {
      fail "[llength $missing] drivers with loads are not annotated, such as [lrange $missing 0 3]"
    }
    record [format "%s: %s, %d nets in the file, %d nets in the netlist, every driver with a load annotated, %d without a load" \
      $corner [file tail $::env(VIEW_SPEF)] $nets [llength [get_nets *]] $unloaded]
  }

  sdc {
    read_libraries
    read_cleanly [list read_verilog $::env(VIEW_NETLIST)]
    read_cleanly [list link_design $design] $physical_only
    read_cleanly [list read_spef $::env(VIEW_SPEF)]
    read_cleanly [list read_sdc $::env(VIEW_SDC)]
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    if {[llength $clocks] == 0} {
      fail "[file tail $::env(VIEW_SDC)] defines no clock"
    }
    report_checks -path_delay max -digits 1
    report_checks -path_delay min -digits 1
    record [format "%s %s: %s, clocks %s, worst setup slack %.1f ps, worst hold slack %.1f ps" \
      $::env(MODE) $corner [file tail $::env(VIEW_SDC)] $clocks [worst_slack -max] [worst_slack -min]]
  }

  netlist {
    set ports [module_ports $::env(VIEW_POWER_NETLIST) $design]
    read_lefs $::env(VIEW_LEF)
    read_cleanly [list read_verilog $::env(VIEW_POWER_NETLIST)]
    link_design $design
    set block [ord::get_db_block]
    set connected 0
    set open {}
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          continue
        }
        if {[$iterm getNet] eq "NULL"} {
          lappend open [$inst getName]/[[$iterm getMTerm] getName]
        } else {
          incr connected
        }
      }
    }
    if {[llength $open] > 0} {
      fail "[llength $open] supply pins unconnected, such as [lrange $open 0 3]"
    }
    lassign [master_pins [[ord::get_db] findMaster $design]] signal supply
    compare_sets "netlist ports and LEF pins" [lsort [dict keys $ports]] [lsort [concat $signal [dict keys $supply]]]
    set nets {}
    foreach name [dict keys $supply] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name"
      }
      lappend nets "$name [llength [$net getITerms]]"
    }
    record [format "%s: %d instances, %d supply connections, none open, connections per net: %s" \
      [file tail $::env(VIEW_POWER_NETLIST)] [llength [$block getInsts]] $connected [join $nets {, }]]
  }

  default {
    error "unknown check $check"
  }
}
