# Hold of the capture ports at one corner, on one stage of the top's layout.
#
# The capture ports feed the partitions' pins straight, without a port
# buffer, and the flow repairs no hold on them: the top's constraints time
# them against the capture flops inside the partition's timing view, from a
# launch clock that follows the partition's own tree. So every placement and
# routing run reads their hold here, one corner a session, with the
# partition's view of that corner. Before the clock tree is built the pclkN
# nets are taken as they are (port to partition pin), which both the launch
# and the capture side count alike.
#
# Environment: CORNER (slow, typical or fast), CHECK_DEF, CHECK_BLOCK_LEF,
# CHECK_BLOCK_LIB, CHECK_SDC, CHECK_SPEF (optional: else the placement's
# estimate), CHECK_CAPTURE_OUT (the figures written).

proc stop {message} {
  puts "capture_hold: FAIL $message"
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

foreach name {CORNER FLOW_HOME CHECK_CAPTURE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {slow typical fast}} {
  stop "CORNER is $corner, not slow, typical or fast"
}
set def_file [need_file CHECK_DEF]
set sdc_file [need_file CHECK_SDC]
set block_lef [need_file CHECK_BLOCK_LEF]
set block_lib [need_file CHECK_BLOCK_LIB]

set ::env(FLOW_DIR) [file normalize flow]
source flow/common/platform.tcl
source flow/towhee_ptg/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef [lindex [macro_views $master] 0]
}
read_lef $block_lef
foreach lib $corner_libs {
  read_liberty $lib
}
foreach master $macro_masters {
  read_liberty [lindex [macro_views $master] 1]
}
read_liberty $block_lib
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "towhee_ptg"} {
  stop "$def_file holds [$block getName], not towhee_ptg"
}
# the launch clocks follow the tree only where the constraints take it as built
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  stop "cannot read $sdc_file: $message"
}
source $rc_tcl
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [need_file CHECK_SPEF]
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

set channel [open $::env(CHECK_CAPTURE_OUT) w]
set worst ""
foreach pipe {0 1 2 3} {
  set ports [get_ports -quiet "cap${pipe}_valid cap${pipe}_data\[*\]"]
  if {[llength $ports] != 641} {
    close $channel
    file delete $::env(CHECK_CAPTURE_OUT)
    stop "pipe $pipe has [llength $ports] capture ports, not 641"
  }
  set paths [find_timing_paths -path_delay min -from $ports -group_path_count 1]
  if {[llength $paths] == 0} {
    close $channel
    file delete $::env(CHECK_CAPTURE_OUT)
    stop "no hold path from the capture ports of pipe $pipe"
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    close $channel
    file delete $::env(CHECK_CAPTURE_OUT)
    stop "no hold slack from the capture ports of pipe $pipe (got '$slack')"
  }
  set from [get_full_name [get_property $path startpoint]]
  # the wire from the port to the partition pin, and what stands on it
  set net [[$block findBTerm [string map {\\ {}} $from]] getNet]
  set loads [llength [$net getITerms]]
  set line [format "capture %s pipe%d hold %.1f ps from %s (%s, %d loads on the port's net)" \
    $corner $pipe $slack $from $parasitics $loads]
  puts $line
  puts $channel $line
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
close $channel
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "capture_hold: %s %s worst %.1f ps" $verdict $corner $worst]
exit [expr {$verdict ne "PASS"}]
