proc stop {message} {
  puts "band_utilization: FAIL $message"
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

if {![info exists ::env(FLOW_HOME)] || $::env(FLOW_HOME) eq ""} {
  stop "FLOW_HOME is not set"
}
set def_file [need_file CHECK_DEF]
set block_lef [need_file CHECK_BLOCK_LEF]
foreach file {flow/common/platform.tcl flow/towhee_ptg/settings.tcl} {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# views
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
if {[catch {read_def $def_file} message]} {
  stop "cannot read $def_file: $message"
}
set block [ord::get_db_block]
if {[$block getName] ne "towhee_ptg"} {
  stop "$def_file holds [$block getName], not towhee_ptg"
}
set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set halo [expr {round($macro_halo * $units)}]
set core [$block getCoreArea]
set die [$block getDieArea]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# macros and partitions
set queue_macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {[$master getName] eq $block_master && [string match $pipe_pattern $name]} {
    lappend partitions $inst
    set partition([string range $name 6 end]) $inst
    continue
  }
  foreach pattern $macro_pairs {
    if {[string match $pattern $name]} {
      lappend queue_macros $inst
      set queue_macro([join [lrange [split $name .] 0 1] .]) $inst
      break
    }
  }
}
if {[llength $queue_macros] == 0} {
  stop "no queue macro in $def_file matches $macro_pairs"
}
if {[llength $partitions] == 0} {
  stop "no partition in $def_file matches $pipe_pattern"
}
foreach name {u_queue1.u_ram_lo u_queue2.u_ram_hi} {
  if {![info exists queue_macro($name)]} {
    stop "no queue macro $name in $def_file"
  }
}

# region edges
# The edges come from the placed macros and partitions. The pin strip runs
# from the top of the queue macros plus their halo to the core's north edge,
# and the gap between queue pairs 1 and 2 is the part of the queue band
# between the two macros' halos.
set ram_top 0
foreach inst $queue_macros {
  set ram_top [expr {max($ram_top, [[$inst getBBox] yMax])}]
}
set partition_top 0
set partition_bottom [$core yMax]
foreach inst $partitions {
  set partition_top [expr {max($partition_top, [[$inst getBBox] yMax])}]
  set partition_bottom [expr {min($partition_bottom, [[$inst getBBox] yMin])}]
}
set strip_edge [expr {$ram_top + $halo}]
set gap_west [expr {[[$queue_macro(u_queue1.u_ram_lo) getBBox] xMax] + $halo}]
set gap_east [expr {[[$queue_macro(u_queue2.u_ram_hi) getBBox] xMin] - $halo}]
set regions {pin queue gap south}
set region_title {pin "pin strip" queue "queue band" gap "gap between queue pairs 1 and 2" south "south strip"}
dict set boxes pin [list [$core xMin] $strip_edge [$core xMax] [$core yMax]]
dict set boxes queue [list [$core xMin] $partition_top [$core xMax] $strip_edge]
dict set boxes gap [list $gap_west $partition_top $gap_east $strip_edge]
dict set boxes south [list [$core xMin] [$core yMin] [$core xMax] $partition_bottom]
if {[llength [$block getRows]] == 0} {
  stop "no placement row in $def_file"
}
# OpenROAD takes the core from the rows, so a strip without rows shows as a
# core that ends short of the strip.
foreach region $regions {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  if {$y1 <= $y0 || $x1 <= $x0} {
    stop [format "the %s holds no row, because it would run from (%.3f, %.3f) to (%.3f, %.3f) um" \
      [dict get $region_title $region] [expr {$x0 / $units}] [expr {$y0 / $units}] \
      [expr {$x1 / $units}] [expr {$y1 / $units}]]
  }
}

# The strips span the core's width, and the rows beside the partitions,
# where the channels are, count as other.
proc strip_of {y} {
  foreach region {pin queue south} {
    lassign [dict get $::boxes $region] x0 y0 x1 y1
    if {$y > $y0 && $y <= $y1} {
      return $region
    }
  }
  if {$y > [$::core yMin] && $y <= [$::core yMax]} {
    return other
  }
  return ""
}

proc in_gap {x strip} {
  return [expr {$strip eq "queue" && $x >= $::gap_west && $x < $::gap_east}]
}

# keep-outs
# A row piece that a keep-out covers even in part holds no cell, so a
# keep-out blocks the whole row height over its width.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_length {x0 x1 y0 y1} {
  set covered {}
  foreach keepout $::keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 <= $y0 || $ky0 >= $y1 || $kx1 <= $x0 || $kx0 >= $x1} {
      continue
    }
    lappend covered [list [expr {max($kx0, $x0)}] [expr {min($kx1, $x1)}]]
  }
  set free [expr {$x1 - $x0}]
  set reach $x0
  foreach piece [lsort -integer -index 0 $covered] {
    lassign $piece from to
    if {$to <= $reach} {
      continue
    }
    set free [expr {$free - ($to - max($from, $reach))}]
    set reach $to
  }
  return $free
}

# row area
foreach region $regions {
  dict set rows $region 0
  dict set row_area $region 0.0
  dict set free_area $region 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set strip [strip_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  set members [expr {$strip eq "queue" ? {queue gap} : [list $strip]}]
  foreach region $members {
    if {$region ni $regions} {
      continue
    }
    lassign [dict get $boxes $region] x0 y0 x1 y1
    set from [expr {max([$box xMin], $x0)}]
    set to [expr {min([$box xMax], $x1)}]
    if {$to <= $from} {
      continue
    }
    set height [$box dy]
    dict incr rows $region
    dict set row_area $region [expr {[dict get $row_area $region] + ($to - $from) * $height / $units / $units}]
    set free [free_length $from $to [$box yMin] [$box yMax]]
    dict set free_area $region [expr {[dict get $free_area $region] + $free * $height / $units / $units}]
  }
}
foreach region $regions {
  if {[dict get $rows $region] == 0} {
    stop "the [dict get $region_title $region] holds no row in $def_file"
  }
  if {[dict get $free_area $region] <= 0} {
    stop "the [dict get $region_title $region] holds no placement row outside the keep-outs in $def_file"
  }
}

# units
# Synthesis keeps the unit's name on registers and clock gates only. Other
# logic takes the unit of most cells on its nets, as in the floorplan
# picture, and scan, clock and enable pins and nets of more than 24 cells
# are left out, because they tie every unit together.
set flow_classes {
  {^(input|output)[0-9]+$} {port buffers}
  {^scan_(in|out_[0-9]+)_buffer} {port buffers}
  {^(clkbuf|clkload|[ac]clk_)} {clock tree}
  {^hold[0-9]+$} {hold buffers}
  {^(rebuffer|load_slew|max_length|remap|split|wire)[0-9]+$} {repair buffers}
  {^scan_(gate|lockup)} {scan cells}
}
set through_classes {{port buffers} {repair buffers} {hold buffers}}
set excluded_pins {SI SE CLK GCLK ENA}
set cone_limit 24

# Each pipe's settings and status registers, with bit N of the status
# acknowledge synchronizer and of the status request, form a row of their
# own, but vote as u_axil.
set pipe_register_pattern {^u_axil\.(u_regs\.g_pipe\[([0-9]+)\]\.|u_ack_sync\.stage[12]\[([0-9]+)\]|sts_req\[([0-9]+)\])}

set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [plain_name $inst]
  set head [lindex [split $name .] 0]
  if {[$master isBlock]} {
    if {[string match u_* $head] && $head ne $name} {
      set seed($inst) $head
    }
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}
      || [string match DECAP* [$master getName]]} {
    set kind fill
  } else {
    set kind cell
    lappend cells $inst
  }
  set class($inst) $kind
  if {$kind ne "cell"} {
    continue
  }
  if {[string match u_* $head] && $head ne $name} {
    set seed($inst) $head
    set unit($inst) $head
    if {[regexp $pipe_register_pattern $name -> -> first second third]} {
      set pipe "$first$second$third"
      set unit($inst) "u_axil.pipe$pipe"
      lappend pipe_registers($pipe) $inst
    }
    continue
  }
  foreach {pattern group} $flow_classes {
    if {[regexp $pattern $name]} {
      set unit($inst) $group
      break
    }
  }
  if {![info exists unit($inst)]} {
    set unit($inst) [expr {[regexp {^_[0-9]+_$} $name] ? "logic" : "other cells"}]
  }
}
if {[llength $cells] == 0} {
  stop "no standard cell in $def_file"
}
if {$unplaced > 0} {
  stop "$unplaced standard cells are not placed in $def_file"
}

# nets between units
set index 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ni $excluded_pins} {
      lappend members $inst
    }
  }
  if {[llength [lsort -unique $members]] < 2 || [llength [lsort -unique $members]] > $cone_limit} {
    continue
  }
  set net_members($index) $members
  foreach inst [lsort -unique $members] {
    lappend nets_of($inst) $index
  }
  incr index
}

# votes, one round at a time
array set label [array get seed]
set frontier {}
foreach inst $cells {
  if {![info exists label($inst)] && [info exists nets_of($inst)]} {
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set assigned {}
  foreach inst $frontier {
    set votes {}
    foreach index $nets_of($inst) {
      foreach other $net_members($index) {
        if {$other ne $inst && [info exists label($other)]} {
          dict incr votes $label($other)
        }
      }
    }
    if {[dict size $votes] == 0} {
      continue
    }
    set best ""
    foreach candidate [lsort [dict keys $votes]] {
      if {$best eq "" || [dict get $votes $candidate] > [dict get $votes $best]} {
        set best $candidate
      }
    }
    dict set assigned $inst $best
  }
  if {[dict size $assigned] == 0} {
    break
  }
  dict for {inst value} $assigned {
    set label($inst) $value
  }
  set waiting {}
  foreach inst $frontier {
    if {![dict exists $assigned $inst]} {
      lappend waiting $inst
    }
  }
  set frontier $waiting
}
foreach inst $cells {
  if {$unit($inst) eq "logic"} {
    set unit($inst) [expr {[info exists label($inst)] ? $label($inst) : "logic not attributed"}]
  }
}

# cell area by region
set places {pin queue gap south other}
foreach place $places {
  foreach kind {cell tap fill} {
    dict set area $place $kind 0.0
    dict set count $place $kind 0
  }
  dict set unit_area $place {}
  dict set unit_count $place {}
}
foreach inst [$block getInsts] {
  if {![info exists class($inst)]} {
    continue
  }
  set box [$inst getBBox]
  set strip [strip_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$strip eq ""} {
    stop "[plain_name $inst] lies outside the core of $def_file"
  }
  set members [list $strip]
  if {[in_gap [expr {([$box xMin] + [$box xMax]) / 2.0}] $strip]} {
    lappend members gap
  }
  set kind $class($inst)
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  foreach place $members {
    dict set area $place $kind [expr {[dict get $area $place $kind] + $cell_area}]
    dict set count $place $kind [expr {[dict get $count $place $kind] + 1}]
    if {$kind eq "cell"} {
      set name $unit($inst)
      set sum [expr {[dict exists $unit_area $place $name] ? [dict get $unit_area $place $name] : 0.0}]
      dict set unit_area $place $name [expr {$sum + $cell_area}]
      set number [expr {[dict exists $unit_count $place $name] ? [dict get $unit_count $place $name] : 0}]
      dict set unit_count $place $name [expr {$number + 1}]
    }
  }
}
# The pin strip and the south strip hold only port and clock buffers, so
# they may be empty.
foreach region {queue gap} {
  if {[dict get $count $region cell] == 0} {
    stop "no standard cell in the [dict get $region_title $region] of $def_file"
  }
}
foreach region $regions {
  set used [expr {[dict get $area $region cell] + [dict get $area $region tap] + [dict get $area $region fill]}]
  if {$used > [dict get $free_area $region] * 1.0001} {
    stop [format "the %s holds %.1f um2 of cells in %.1f um2 of free rows" \
      [dict get $region_title $region] $used [dict get $free_area $region]]
  }
}

# pipe registers over their partition
foreach pipe [array names pipe_registers] {
  if {![info exists partition($pipe)]} {
    stop "$def_file has registers of pipe $pipe, but no partition u_pipe$pipe"
  }
}
foreach pipe [lsort -integer [array names partition]] {
  if {![info exists pipe_registers($pipe)]} {
    stop "no settings or status register of pipe $pipe in $def_file"
  }
  set span [$partition($pipe) getBBox]
  set x0 [$span xMin]
  set x1 [$span xMax]
  lassign {0 0.0 0 0.0} total total_area within within_area
  foreach inst $pipe_registers($pipe) {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    incr total
    set total_area [expr {$total_area + $cell_area}]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    if {$x >= $x0 && $x <= $x1} {
      incr within
      set within_area [expr {$within_area + $cell_area}]
    }
  }
  set pipe_figures($pipe) [list $x0 $x1 $total $total_area $within $within_area]
}

# tracks
set bottom_level [[[ord::get_db_tech] findLayer $min_routing_layer] getRoutingLevel]
set top_level [[[ord::get_db_tech] findLayer $max_routing_layer] getRoutingLevel]
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set direction($name) [string tolower [$layer getDirection]]
  set grid [$block findTrackGrid $layer]
  if {[$layer getRoutingLevel] < $bottom_level || [$layer getRoutingLevel] > $top_level || $grid eq "NULL"} {
    continue
  }
  lappend layers $name
  if {$direction($name) eq "horizontal"} {
    set positions($name) [lsort -integer -unique [$grid getGridY]]
  } else {
    set positions($name) [lsort -integer -unique [$grid getGridX]]
  }
  # M2 has seven unevenly spaced tracks in each row, so the mean pitch is taken.
  set pitch($name) [expr {([lindex $positions($name) end] - [lindex $positions($name) 0]) \
    / ([llength $positions($name)] - 1.0) / $units}]
}
set horizontal_layers {}
foreach name $layers {
  if {$direction($name) eq "horizontal"} {
    lappend horizontal_layers $name
  }
}

# routing obstructions of the macros, partitions and the block
set obstructions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    stop "[plain_name $inst] is placed in orientation $orient, which this report does not turn"
  }
  set outline [$inst getBBox]
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $horizontal_layers} {
      continue
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
    }
    lappend obstructions [list [$layer getName] [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
      [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] in $horizontal_layers} {
    lappend obstructions [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Horizontal tracks in the queue band that no obstruction covers at x. A
# track on an obstruction's edge counts as blocked.
proc offered_tracks {name x} {
  lassign [dict get $::boxes queue] x0 y0 x1 y1
  set blocked {}
  foreach obstruction $::obstructions {
    lassign $obstruction layer ox0 oy0 ox1 oy1
    if {$layer eq $name && $x >= $ox0 && $x < $ox1} {
      lappend blocked [list $oy0 $oy1]
    }
  }
  set tracks 0
  foreach position $::positions($name) {
    if {$position <= $y0 || $position >= $y1} {
      continue
    }
    set free 1
    foreach piece $blocked {
      if {$position >= [lindex $piece 0] && $position <= [lindex $piece 1]} {
        set free 0
        break
      }
    }
    incr tracks $free
  }
  return $tracks
}

# method
# A routed layout is measured by its wires, a placed one by the bounding box
# of each net's pins, and a layout with only some nets routed is refused.
set signal_nets 0
set routed_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
if {$signal_nets == 0} {
  stop "$def_file has no signal net"
}
if {$routed_nets == 0} {
  set method placed
} elseif {$routed_nets == $signal_nets} {
  set method routed
} else {
  stop "$def_file is partly routed: [expr {$signal_nets - $routed_nets}] of $signal_nets signal nets have no wire"
}

# crossings of the pin strip's south edge and spans along the queue band
# Spans are kept at twice their x, a start one above, so that an end sorts
# before a start at the same x and pieces that only touch count once.
lassign [dict get $boxes queue] band_west band_south band_east band_north
set crossing_nets {}
set edge_wires {}
set edge_nets {}
set spans {}
if {$method eq "routed"} {
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set walker [odb::new_dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set crosses 0
    odb::dbWirePathItr_begin $walker $wire
    while {[odb::dbWirePathItr_getNextPath $walker $path]} {
      while {[odb::dbWirePathItr_getNextShape $walker $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[odb::dbShape_isVia $shape]} {
          continue
        }
        set name [[odb::dbShape_getTechLayer $shape] getName]
        set y0 [odb::dbShape_yMin $shape]
        set y1 [odb::dbShape_yMax $shape]
        # a wrong-way jog across the edge counts its net, not a track
        if {$y0 < $strip_edge && $y1 > $strip_edge} {
          if {$direction($name) eq "vertical"} {
            dict incr edge_wires $name
            dict lappend edge_nets $name $net
          }
          set crosses 1
        }
        set x0 [odb::dbShape_xMin $shape]
        set x1 [odb::dbShape_xMax $shape]
        if {$direction($name) eq "horizontal" && $x1 > $x0 && [strip_of [expr {($y0 + $y1) / 2.0}]] eq "queue"} {
          lappend spans [list [expr {2 * $x0 + 1}] $name] [list [expr {2 * $x1}] $name]
        }
      }
    }
    if {$crosses} {
      lappend crossing_nets $net
    }
  }
  foreach name [dict keys $edge_wires] {
    if {$name ni $layers} {
      stop "a wire on $name crosses the pin strip's south edge, outside $min_routing_layer to $max_routing_layer"
    }
  }
} else {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set boxes_of_pins {}
    foreach iterm [$net getITerms] {
      lappend boxes_of_pins [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes_of_pins [$bterm getBBox]
    }
    if {[llength $boxes_of_pins] < 2} {
      continue
    }
    set x0 [$die xMax]
    set y0 [$die yMax]
    set x1 [$die xMin]
    set y1 [$die yMin]
    foreach box $boxes_of_pins {
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {$y0 < $strip_edge && $y1 > $strip_edge} {
      lappend crossing_nets $net
    }
    # A pin on the partitions' north edge only touches the band, so the
    # band's edges count as inside.
    if {$y1 >= $band_south && $y0 <= $band_north && $x1 > $x0} {
      lappend spans [list [expr {2 * $x0 + 1}] nets] [list [expr {2 * $x1}] nets]
    }
  }
}
if {[llength $spans] == 0} {
  stop "no [expr {$method eq "routed" ? "horizontal wire" : "net"}] runs along the queue band of $def_file"
}

# cuts across the queue band
set spans [lsort -integer -index 0 $spans]
set busiest 0
set busiest_x 0
set at_busiest {}
set running {}
foreach event $spans {
  lassign $event key name
  if {$key % 2 == 0} {
    dict incr running $name -1
    continue
  }
  dict incr running $name
  set total [tcl::mathop::+ {*}[dict values $running]]
  if {$total > $busiest} {
    set busiest $total
    set busiest_x [expr {$key / 2}]
    set at_busiest $running
  }
}
set ram_box [$queue_macro(u_queue1.u_ram_lo) getBBox]
set ram_x [expr {([$ram_box xMin] + [$ram_box xMax]) / 2}]
set at_ram {}
foreach event $spans {
  lassign $event key name
  if {$key % 2 == 1 && $key / 2 <= $ram_x} {
    dict incr at_ram $name
  } elseif {$key % 2 == 0 && $key / 2 <= $ram_x} {
    dict incr at_ram $name -1
  }
}
set cuts [list busiest $busiest_x $at_busiest queue1_lo $ram_x $at_ram]

# ends of a net, through the buffers that the flow inserted
proc through_buffer {inst} {
  return [expr {$::unit($inst) in $::through_classes && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]}]
}

proc middle {box} {
  return [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc net_ends {start} {
  set ends {}
  set seen [list $start]
  set pending [list $start]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        set name [lindex [split [plain_name $inst] .] 0]
        lappend ends [regsub {^(u_pipe|u_queue)[0-9]$} $name {\1*}] [middle [$iterm getBBox]]
      } elseif {![info exists ::unit($inst)]} {
        continue
      } elseif {[through_buffer $inst]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next ne "NULL" && [$next getSigType] ni {POWER GROUND} && $next ni $seen} {
            lappend seen $next
            lappend pending $next
          }
        }
      } else {
        set name [regsub {^u_axil\.pipe[0-9]+$} $::unit($inst) u_axil]
        lappend ends [regsub {^u_queue[0-9]$} $name {u_queue*}] [middle [$inst getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends pins [middle [$bterm getBBox]]
    }
  }
  return $ends
}

proc side_name {names} {
  set names [lsort -unique $names]
  if {[llength $names] == 0} {
    return none
  }
  if {[llength $names] > 2} {
    return several
  }
  return [string map {{ } _} [join $names +]]
}

# what the crossing nets connect
set links {}
foreach net $crossing_nets {
  if {[$net getSigType] eq "CLOCK"} {
    dict incr links [list clock_tree clock_tree]
    continue
  }
  set north {}
  set south {}
  foreach {name y} [net_ends $net] {
    if {$y > $strip_edge} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  dict incr links [list [side_name $north] [side_name $south]]
}

# port buffers and their pins
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc edge_of {x y} {
  set distances [list north [expr {[$::die yMax] - $y}] south [expr {$y - [$::die yMin]}] \
    east [expr {[$::die xMax] - $x}] west [expr {$x - [$::die xMin]}]]
  return [lindex [lsort -real -stride 2 -index 1 $distances] 0]
}

# Repair may put buffers between a port buffer and its pin, so the pin is
# found through them.
proc port_of {start} {
  set ports {}
  set through 0
  set seen_nets {}
  set pending [list $start]
  set seen_cells [list $start]
  while {[llength $pending] > 0} {
    set pending [lassign $pending inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $seen_nets} {
        continue
      }
      lappend seen_nets $net
      lappend ports {*}[$net getBTerms]
      foreach other [$net getITerms] {
        set next [$other getInst]
        if {$next ni $seen_cells && [info exists ::unit($next)] && $::unit($next) ne "port buffers"
            && [through_buffer $next]} {
          lappend seen_cells $next
          lappend pending $next
          set through 1
        }
      }
    }
  }
  return [list [lsort -unique $ports] $through]
}

set port_edges {north south east west}
foreach edge $port_edges {
  set port_distances($edge) {}
  set port_through($edge) 0
}
foreach inst $cells {
  set name [plain_name $inst]
  if {![regexp {^(input|output)[0-9]+$|^scan_in_buffer|^scan_out_[0-9]+_buffer} $name]} {
    continue
  }
  lassign [port_of $inst] ports through
  if {[llength $ports] != 1} {
    stop "port buffer $name connects to [llength $ports] ports in $def_file, not one"
  }
  set port [lindex $ports 0]
  set pin_box [$port getBBox]
  if {[$pin_box dx] == 0 && [$pin_box dy] == 0} {
    stop "port [$port getName] of $name has no placed pin in $def_file"
  }
  lassign [center $pin_box] pin_x pin_y
  lassign [center [$inst getBBox]] x y
  set edge [edge_of $pin_x $pin_y]
  lappend port_distances($edge) [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / $units}]
  incr port_through($edge) $through
}
if {[tcl::mathop::+ {*}[lmap edge $port_edges {llength $port_distances($edge)}]] == 0} {
  stop "no port buffer in $def_file"
}

# figures for the hand-off reports
proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

proc count_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

set lines [list "method $method"]
foreach region $regions {
  lassign [dict get $boxes $region] x0 y0 x1 y1
  lappend lines [format "region %s %s %s %s %s %d %.3f %.3f %d %.3f %d %.3f %d %.3f" $region \
    [um $x0] [um $y0] [um $x1] [um $y1] [dict get $rows $region] [dict get $row_area $region] \
    [dict get $free_area $region] [dict get $count $region cell] [dict get $area $region cell] \
    [dict get $count $region tap] [dict get $area $region tap] [dict get $count $region fill] [dict get $area $region fill]]
}
foreach place $places {
  dict for {name value} [dict get $unit_area $place] {
    lappend lines [format "unit %s %s %d %.3f" $place [string map {{ } _} $name] \
      [dict get $unit_count $place $name] $value]
  }
}
foreach pipe [lsort -integer [array names pipe_figures]] {
  lassign $pipe_figures($pipe) x0 x1 total total_area within within_area
  lappend lines [format "pipe %d %s %s %d %.3f %d %.3f" $pipe [um $x0] [um $x1] $total $total_area $within $within_area]
}
foreach name $layers {
  lappend lines [format "layer %s %s %.3f" $name $direction($name) $pitch($name)]
}
foreach {cut x running} $cuts {
  lappend lines [format "cut %s %s" $cut [um $x]]
  foreach name $horizontal_layers {
    lappend lines [format "track %s %s %d" $cut $name [offered_tracks $name $x]]
  }
  if {$method eq "routed"} {
    foreach name $horizontal_layers {
      lappend lines [format "wires %s %s %d" $cut $name [count_of $running $name]]
    }
  } else {
    lappend lines [format "nets %s %d" $cut [count_of $running nets]]
  }
}
if {$method eq "routed"} {
  foreach name $layers {
    if {$direction($name) ne "vertical"} {
      continue
    }
    set tracks 0
    foreach position $positions($name) {
      if {$position > [$core xMin] && $position < [$core xMax]} {
        incr tracks
      }
    }
    set nets [expr {[dict exists $edge_nets $name] ? [llength [lsort -unique [dict get $edge_nets $name]]] : 0}]
    lappend lines [format "edge %s %d %d %d" $name $tracks [count_of $edge_wires $name] $nets]
  }
  lappend lines [format "crossing %d %d" [llength $crossing_nets] \
    [expr {[dict size $edge_wires] ? [tcl::mathop::+ {*}[dict values $edge_wires]] : 0}]]
} else {
  lappend lines [format "crossing %d" [llength $crossing_nets]]
}
foreach {key nets} [lsort -stride 2 -index 1 -integer -decreasing $links] {
  lappend lines [format "link %s %s %d" {*}$key $nets]
}
foreach edge $port_edges {
  set distances $port_distances($edge)
  if {[llength $distances] == 0} {
    continue
  }
  lappend lines [format "port %s %d %.3f %.3f %d" $edge [llength $distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances] \
    $port_through($edge)]
}

if {[info exists ::env(CHECK_BANDS_OUT)] && $::env(CHECK_BANDS_OUT) ne ""} {
  set channel [open $::env(CHECK_BANDS_OUT) w]
  puts $channel "# generated by scripts/band_utilization.tcl from $def_file"
  puts $channel "# method routed (wires) or placed (bounding boxes of the nets' pins)"
  puts $channel "# region name west-um south-um east-um north-um rows row-um2 free-um2 cells cell-um2 taps tap-um2 fillers filler-um2"
  puts $channel "# unit place name cells cell-um2, the gap also counted in the queue band"
  puts $channel "# pipe index partition-west-um partition-east-um cells cell-um2 cells-over-partition cell-um2-over-partition"
  puts $channel "# layer name direction mean-pitch-um"
  puts $channel "# cut name x-um, with track cut layer tracks in the queue band, and wires cut layer wires or nets cut nets"
  puts $channel "# edge layer tracks wires nets, vertical layers across the pin strip's south edge, routed only"
  puts $channel "# crossing nets wires (routed) or crossing nets (placed)"
  puts $channel "# link north-ends south-ends nets"
  puts $channel "# port edge buffers mean-um max-um buffers-reaching-the-pin-through-inserted-buffers"
  puts $channel [join $lines \n]
  close $channel
}

puts "bands of towhee_ptg in $def_file"
puts [join $lines \n]
set shares {}
foreach region $regions {
  lappend shares [format "%s %.1f%% of %.0f um2" [dict get $region_title $region] \
    [expr {100.0 * [dict get $area $region cell] / [dict get $free_area $region]}] [dict get $free_area $region]]
}
puts [format "band_utilization: PASS standard cells in %s, busiest cut of the queue band %d %s (%s)" \
  [join $shares {, }] $busiest [expr {$method eq "routed" ? "wires" : "nets"}] $method]
