set limit 35.0

proc stop {message} {
  puts "vt_share: FAIL $message"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
foreach file [list $def_file flow/common/platform.tcl flow/$level/settings.tcl] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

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

# cells by threshold voltage
set counts {RVT 0 LVT 0 SLVT 0}
set physical 0
set blocks 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [$master isFiller]} {
    incr physical
    continue
  }
  switch -regexp -- [$master getName] {
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { lappend unknown [$master getName] }
  }
}
if {[llength $unknown] > 0} {
  stop "[llength $unknown] cells of no known threshold voltage, such as [lrange [lsort -unique $unknown] 0 4]"
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  stop "no standard cells in $def_file"
}

puts "threshold voltages of $level in $def_file"
puts "counted: standard cells, without $blocks macros or partitions and $physical tap and filler cells"
puts [format "  %-5s %8s %7s" vt cells share]
dict for {vt count} $counts {
  puts [format "  %-5s %8d %6.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}

set share [expr {100.0 * [dict get $counts SLVT] / $cells}]
set figure [format "%s SLVT %.1f%% of %d cells, limit %.0f%%" $level $share $cells $limit]
if {$share > $limit} {
  puts "vt_share: FAIL $figure"
  exit 1
}
puts "vt_share: PASS $figure"
