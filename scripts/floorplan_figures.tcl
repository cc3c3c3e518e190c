set utilization_target 52.0
set utilization_tolerance 2.0
set aspect_target 1.6
set aspect_tolerance 0.02
set channel_limit 12.0

proc stop {message} {
  puts "floorplan_figures: FAIL $message"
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

if {![info exists ::env(FLOW_HOME)]} {
  stop "FLOW_HOME is not set"
}
set top_def [need_file CHECK_DEF]
set block_lef [need_file CHECK_BLOCK_LEF]
set block_def [need_file CHECK_BLOCK_DEF]
foreach file {flow/common/platform.tcl flow/ptg_pipe/settings.tcl flow/towhee_ptg/settings.tcl} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# views
set ::env(FLOW_DIR) [file normalize flow]
source flow/common/platform.tcl
source flow/ptg_pipe/settings.tcl
set masters $macro_masters
source flow/towhee_ptg/settings.tcl
lappend masters {*}$macro_masters
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master [lsort -unique $masters] {
  read_lef [lindex [macro_views $master] 0]
}
read_lef $block_lef
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set abstract [[ord::get_db] findMaster $block_master]
if {$abstract eq "NULL"} {
  stop "$block_lef holds no $block_master"
}
set abstract_width [expr {[$abstract getWidth] / $units}]
set abstract_height [expr {[$abstract getHeight] / $units}]

# partition
if {[catch {read_def $block_def} message]} {
  stop "cannot read $block_def: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne $block_master} {
  stop "$block_def holds [$block getName], not $block_master"
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / $units}]
set core_height [expr {[$core dy] / $units}]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
if {$core_width <= 0 || $core_height <= 0} {
  stop "$block_def has no core area"
}
set placed_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set placed_area [expr {$placed_area + [$master getWidth] * [$master getHeight] / $units / $units}]
  incr placed
}
if {$placed == 0} {
  stop "no cells in $block_def"
}
set utilization [expr {100.0 * $placed_area / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]

set misses {}
puts "partition $block_master in $block_def"
puts [format "  core %.3f x %.3f um, die %.3f x %.3f um, abstract %.3f x %.3f um" \
  $core_width $core_height $die_width $die_height $abstract_width $abstract_height]
puts [format "  utilization %.1f%% (%d cells and macros, %.1f um2, fillers left out), target %.0f%% within %.0f points" \
  $utilization $placed $placed_area $utilization_target $utilization_tolerance]
puts [format "  aspect ratio %.3f (core width over height), target %.1f within %.2f" $aspect $aspect_target $aspect_tolerance]
if {abs($utilization - $utilization_target) > $utilization_tolerance} {
  lappend misses [format "utilization %.1f%%" $utilization]
}
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  lappend misses [format "aspect ratio %.3f" $aspect]
}
if {abs($die_width - $abstract_width) > 0.001 || abs($die_height - $abstract_height) > 0.001} {
  lappend misses "the abstract's outline differs from the partition's die"
}

# channels
# A session holds one chip, so the partition's is destroyed before the top
# is read.
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {read_def $top_def} message]} {
  stop "cannot read $top_def: $message"
}
set top [ord::get_db_block]
set partitions {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
if {[llength $partitions] < 2} {
  stop "[llength $partitions] partitions in $top_def"
}
set partitions [lsort -integer -index 0 $partitions]
puts "channels between partitions in $top_def, limit $channel_limit um"
set widest 0.0
set previous ""
foreach item $partitions {
  lassign $item x0 y0 x1 y1 name
  if {$previous ne ""} {
    lassign $previous px0 py0 px1 py1 pname
    set channel [expr {($x0 - $px1) / $units}]
    set overlap [expr {(min($y1, $py1) - max($y0, $py0)) / $units}]
    puts [format "  %-8s to %-8s %7.2f um, sides facing over %.2f um" $pname $name $channel $overlap]
    if {$channel < 0 || $overlap <= 0} {
      lappend misses "$pname and $name overlap or do not face each other"
    }
    if {$channel > $channel_limit} {
      lappend misses [format "channel of %.2f um between %s and %s" $channel $pname $name]
    }
    set widest [expr {max($widest, $channel)}]
  }
  set previous $item
}

set summary [format "utilization %.1f%% (target %.0f +/- %.0f), aspect %.3f (target %.1f +/- %.2f), widest channel %.2f um (limit %.0f)" \
  $utilization $utilization_target $utilization_tolerance $aspect $aspect_target $aspect_tolerance $widest $channel_limit]
if {[llength $misses] > 0} {
  puts "misses: [join $misses {; }]"
  puts "floorplan_figures: FAIL $summary"
  exit 1
}
puts "floorplan_figures: PASS $summary"
