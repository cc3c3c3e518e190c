source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_middle_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# flow table, pins facing inwards
set ram0 [find_macro [lindex $macro_pairs 0]]
set ram1 [find_macro [lindex $macro_pairs 1]]
set width [expr {[[$ram0 getMaster] getWidth] / double($dbu)}]
set height [expr {[[$ram0 getMaster] getHeight] / double($dbu)}]

# x in steps of 0.432 um keeps the macros on sites and M5 tracks, y in steps
# of 2.16 um keeps their M4 pins on tracks
set y [snap [expr {$core_middle_y - $height / 2.0}] 2.16]
set x0 [snap [expr {$core_middle_x - $table_gap / 2.0 - $width}] 0.432]
# The east macro is set half an M3 pitch off that grid, so that no M3 track
# runs through its pin column. On the grid, the router reached two of its
# pins only through the macro's supply shapes.
set x1 [expr {[snap [expr {$core_middle_x + $table_gap / 2.0}] 0.432] + 0.018}]
place_macro -macro_name [$ram0 getName] -location [list $x0 $y] -orientation MY -exact
place_macro -macro_name [$ram1 getName] -location [list $x1 $y] -orientation R0 -exact

foreach inst [list $ram0 $ram1] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "%s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

save_stage 2_3_macros
