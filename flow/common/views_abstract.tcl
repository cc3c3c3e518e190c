set skip_constraints 1
source $::env(FLOW_DIR)/common/open.tcl
set views_dir $::env(VIEWS_DIR)
set lef $views_dir/$design.lef

write_abstract_lef -bloat_occupied_layers $lef

# routing layers that carry wires, signal and supply
set block [ord::get_db_block]
set used {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        dict set used [$layer getName] 1
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      dict set used [[$decoder getLayer] getName] 1
    }
  }
}
set used [lsort [dict keys $used]]

# supply pins and obstructions of the written abstract
set channel [open $lef]
set text [read $channel]
close $channel
set obstructions {}
if {[regexp {\n  OBS\n(.*?)\n  END\n} $text -> section]} {
  set matches [regexp -all -inline -- {LAYER (\S+) ;} $section]
  set obstructions [lsort -unique [lmap {match name} $matches {set name}]]
}
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $supply\n(\[^\n\]*\n)*?    USE $use ;" $text]} {
    error "$lef has no $supply pin of use $use"
  }
}
set missing [lmap name $used {expr {$name in $obstructions ? [continue] : $name}}]
if {[llength $missing] > 0} {
  error "$lef has no obstruction on the routing layers $missing, which carry wires"
}
puts "abstract: $design, supply pins VDD and VSS, routing layers with wires $used, obstructions on $obstructions"
