set budgets {ptg_pipe 8.0 towhee_ptg 10.0}

proc stop {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
if {![dict exists $budgets $level]} {
  stop "no budget for level $level"
}
set budget [dict get $budgets $level]
foreach file [list $def_file flow/common/platform.tcl flow/$level/settings.tcl] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# The router's hold repair names each cell it inserts hold<N>. An ECO that
# pads hold by hand must use a name that this pattern also matches.
set name_pattern {(^|[./])hold[0-9]+$}
if {[info exists ::env(CHECK_HOLD_PATTERN)]} {
  set name_pattern $::env(CHECK_HOLD_PATTERN)
}
set buffer_pattern {^(BUF|HB)[^_]*_ASAP7_75t_(R|L|SL)$}

# views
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
if {[info exists ::env(CHECK_BLOCK_LEF)]} {
  if {![file readable $::env(CHECK_BLOCK_LEF)]} {
    stop "cannot read $::env(CHECK_BLOCK_LEF)"
  }
  read_lef $::env(CHECK_BLOCK_LEF)
}
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# standard-cell area and hold cells
set cell_area 0.0
set cells 0
set hold_area 0.0
set hold_cells 0
set by_master {}
set misnamed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {$area <= 0} {
    stop "master [$master getName] has no area"
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  if {![regexp $name_pattern [$inst getName]]} {
    continue
  }
  if {![regexp $buffer_pattern [$master getName]]} {
    lappend misnamed "[$inst getName] ([$master getName])"
    continue
  }
  set hold_area [expr {$hold_area + $area}]
  incr hold_cells
  dict incr by_master [$master getName]
}
if {$cells == 0} {
  stop "no standard cells in $def_file"
}
if {[llength $misnamed] > 0} {
  stop "[llength $misnamed] cells match $name_pattern but are no buffers, such as [lrange $misnamed 0 2]"
}
if {$hold_cells == 0} {
  stop "no instance matches $name_pattern in $def_file, so either hold repair has not run or it names its cells otherwise"
}

puts "hold buffers of $level in $def_file"
puts "counted: instances whose name matches $name_pattern and whose master matches $buffer_pattern"
puts "standard-cell area: $cells cells without macros, partitions, tap cells and fillers"
puts [format "  %-22s %7s %10s" master cells um2]
foreach master [lsort [dict keys $by_master]] {
  set count [dict get $by_master $master]
  set inst_master [[ord::get_db] findMaster $master]
  set area [expr {$count * [$inst_master getWidth] * [$inst_master getHeight] / $units / $units}]
  puts [format "  %-22s %7d %10.2f" $master $count $area]
}
puts [format "  %-22s %7d %10.2f" "all standard cells" $cells $cell_area]

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%s %.2f%% (%d cells, %.1f of %.1f um2), budget under %.0f%%" \
  $level $share $hold_cells $hold_area $cell_area $budget]
if {$share >= $budget} {
  puts "hold_buffers: FAIL $figure"
  exit 1
}
puts "hold_buffers: PASS $figure"
