source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/floorplan_procs.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]

proc size_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
  puts [format "%s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
}

# partitions in a row
lassign [size_of [find_macro u_pipe0]] pipe_width pipe_height
set row_width [expr {4 * $pipe_width + 3 * $pipe_channel}]
if {$row_width > $core_width} {
  error "four partitions and their channels need $row_width um, the core has $core_width um"
}
set pipe_y [snap [expr {$core_y + $south_strip}] 2.16]
set pitch [snap [expr {$pipe_width + $pipe_channel}] 0.432]
set first_x [snap [expr {$core_x + ($core_width - $row_width) / 2.0}] 0.432]

# Each queue pair stands above its partition but is shifted towards the
# middle of the die, because the assembly reads all four queues in one cycle.
lassign [size_of [find_macro *u_queue0.u_ram_hi.*]] ram_width ram_height
set ram_y [snap [expr {$pipe_y + $pipe_height + $queue_lift}] 2.16]

for {set n 0} {$n < 4} {incr n} {
  set pipe_x [expr {$first_x + $n * $pitch}]
  place_fixed [find_macro u_pipe$n] $pipe_x $pipe_y R0

  set middle [expr {$pipe_x + $pipe_width / 2.0 + [lindex $queue_shift $n]}]
  set high_x [snap [expr {$middle - $queue_gap / 2.0 - $ram_width}] 0.432]
  set low_x [snap [expr {$middle + $queue_gap / 2.0}] 0.432]
  place_fixed [find_macro *u_queue$n.u_ram_hi.*] $high_x $ram_y MY
  place_fixed [find_macro *u_queue$n.u_ram_lo.*] $low_x $ram_y R0
}

# The core's height counts the partitions' and the macros' heights.
foreach {name built counted} [list partition $pipe_height $partition_height queue $ram_height $queue_macro_height] {
  if {abs($built - $counted) > 0.001} {
    error "the $name macro is $built um high, the core's height counts $counted um"
  }
}

# No unit is fenced: the arbiter, assembly and egress settle between the
# queue pairs of pipes 1 and 2 under the egress pins, and each pipe's
# settings and status registers above that pipe's partition, by their wires.

save_stage 2_3_macros
