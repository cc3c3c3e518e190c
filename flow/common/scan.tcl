set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl

# swapMaster refuses the scan twins, which have two more pins, so each flop
# is rebuilt under its own name
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm QN] connect $output
  [$flop findITerm SE] connect $scan_enable
  # shifts into itself until the chains are stitched
  [$flop findITerm SI] connect $output
  incr swapped
}
puts "scan flops swapped: $swapped"

# flops without a twin
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master] && ![regexp {^(SDFH|DFFASRHQN)} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain] > 0} {
  error "flops left without a scan twin: [lrange $plain 0 9]"
}

save_stage 2_2_scan
