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

# band edges
# The flow fences the north band from the top of the queue macros plus
# their halo to the core's north edge, and destroys the fence before the
# clock tree, so the edge is found again from the macros.
set queue_macros {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $block_master && [string match $pipe_pattern [$inst getName]]} {
    lappend partitions $inst
    continue
  }
  foreach pattern $macro_pairs {
    if {[string match $pattern [$inst getName]]} {
      lappend queue_macros $inst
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
set ram_top 0
foreach inst $queue_macros {
  set ram_top [expr {max($ram_top, [[$inst getBBox] yMax])}]
}
set row_top 0
foreach inst $partitions {
  set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
}
set north_edge [expr {$ram_top + $halo}]
dict set bands north [list [$core xMin] $north_edge [$core xMax] [$core yMax]]
dict set bands queue [list [$core xMin] $row_top [$core xMax] $north_edge]
if {[llength [$block getRows]] == 0} {
  stop "no placement row in $def_file"
}
# OpenROAD takes the core from the rows, so a north band without rows shows
# as a core that ends below the band.
dict for {band box} $bands {
  lassign $box x0 y0 x1 y1
  if {$y1 <= $y0 || $x1 <= $x0} {
    stop [format "the %s band holds no row, because the core ends at %.3f um, below the band's south edge at %.3f um" \
      $band [expr {$y1 / $units}] [expr {$y0 / $units}]]
  }
}

proc band_of {y} {
  foreach band {north queue} {
    lassign [dict get $::bands $band] x0 y0 x1 y1
    if {$y > $y0 && $y <= $y1} {
      return $band
    }
  }
  return ""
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
foreach band {north queue} {
  dict set rows $band 0
  dict set row_area $band 0.0
  dict set free_area $band 0.0
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$band eq ""} {
    continue
  }
  lassign [dict get $bands $band] x0 y0 x1 y1
  set from [expr {max([$box xMin], $x0)}]
  set to [expr {min([$box xMax], $x1)}]
  if {$to <= $from} {
    continue
  }
  set height [$box dy]
  dict incr rows $band
  dict set row_area $band [expr {[dict get $row_area $band] + ($to - $from) * $height / $units / $units}]
  set free [free_length $from $to [$box yMin] [$box yMax]]
  dict set free_area $band [expr {[dict get $free_area $band] + $free * $height / $units / $units}]
}
foreach band {north queue} {
  if {[dict get $rows $band] == 0 || [dict get $free_area $band] <= 0} {
    stop "the $band band holds no placement row outside the keep-outs in $def_file"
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

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set cells {}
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

# cell area by band
foreach band {north queue elsewhere} {
  foreach kind {cell tap fill} {
    dict set area $band $kind 0.0
    dict set count $band $kind 0
  }
  dict set unit_area $band {}
  dict set unit_count $band {}
}
foreach inst [$block getInsts] {
  if {![info exists class($inst)]} {
    continue
  }
  set box [$inst getBBox]
  set band [band_of [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$band eq ""} {
    set band elsewhere
  }
  set kind $class($inst)
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  dict set area $band $kind [expr {[dict get $area $band $kind] + $cell_area}]
  dict set count $band $kind [expr {[dict get $count $band $kind] + 1}]
  if {$kind eq "cell"} {
    set name $unit($inst)
    set sum [expr {[dict exists $unit_area $band $name] ? [dict get $unit_area $band $name] : 0.0}]
    dict set unit_area $band $name [expr {$sum + $cell_area}]
    set number [expr {[dict exists $unit_count $band $name] ? [dict get $unit_count $band $name] : 0}]
    dict set unit_count $band $name [expr {$number + 1}]
  }
}
foreach band {north queue} {
  if {[dict get $count $band cell] == 0} {
    stop "no standard cell in the $band band of $def_file"
  }
  set used [expr {[dict get $area $band cell] + [dict get $area $band tap] + [dict get $area $band fill]}]
  if {$used > [dict get $free_area $band] * 1.0001} {
    stop [format "the %s band holds %.1f um2 of cells in %.1f um2 of free rows" $band $used [dict get $free_area $band]]
  }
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
    set positions [lsort -integer -unique [$grid getGridY]]
  } else {
    set positions [lsort -integer -unique [$grid getGridX]]
  }
  # M2 has seven unevenly spaced tracks in each row, so the mean pitch is taken.
  set pitch($name) [expr {([lindex $positions end] - [lindex $positions 0]) / ([llength $positions] - 1.0) / $units}]
  foreach band {north queue} {
    lassign [dict get $bands $band] x0 y0 x1 y1
    if {$direction($name) eq "horizontal"} {
      lassign [list $y0 $y1] low high
    } else {
      lassign [list $x0 $x1] low high
    }
    set tracks 0
    foreach position $positions {
      if {$position > $low && $position < $high} {
        incr tracks
      }
    }
    set track_count($band,$name) $tracks
  }
}

# wires across the north band's south edge and along each band
set edge [lindex [dict get $bands north] 1]
set signal_wires 0
set crossing_nets {}
set edge_wires {}
set edge_nets {}
set spans {north {} queue {}}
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
  incr signal_wires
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
      if {$y0 < $edge && $y1 > $edge} {
        dict incr edge_wires $name
        dict lappend edge_nets $name $net
        set crosses 1
      }
      if {$direction($name) eq "horizontal"} {
        set band [band_of [expr {($y0 + $y1) / 2.0}]]
        if {$band ne ""} {
          dict lappend spans $band [list [expr {2 * [odb::dbShape_xMin $shape] + 1}] $name] \
            [list [expr {2 * [odb::dbShape_xMax $shape]}] $name]
        }
      }
    }
  }
  if {$crosses} {
    lappend crossing_nets $net
  }
}
if {$signal_wires == 0} {
  stop "$def_file has no routed signal wire"
}
if {[llength $crossing_nets] == 0} {
  stop "no routed wire crosses the north band's south edge in $def_file"
}
foreach name [dict keys $edge_wires] {
  if {$name ni $layers} {
    stop "a wire on $name crosses the north band's south edge, outside $min_routing_layer to $max_routing_layer"
  }
}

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
        lappend ends [regsub {^u_queue[0-9]$} $::unit($inst) {u_queue*}] [middle [$inst getBBox]]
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
    if {$y > $edge} {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  dict incr links [list [side_name $north] [side_name $south]]
}

# busiest vertical cut of each band
# Events are kept at twice their x, a start one above, so that an end sorts
# before a start at the same x and wires that only touch count once.
foreach band {north queue} {
  set busiest($band) 0
  set busiest_x($band) 0
  set at_busiest($band) {}
  set running {}
  foreach event [lsort -integer -index 0 [dict get $spans $band]] {
    lassign $event key name
    if {$key % 2 == 0} {
      dict incr running $name -1
      continue
    }
    dict incr running $name
    set total [tcl::mathop::+ {*}[dict values $running]]
    if {$total > $busiest($band)} {
      set busiest($band) $total
      set busiest_x($band) [expr {$key / 2}]
      set at_busiest($band) $running
    }
  }
  if {$busiest($band) == 0} {
    stop "no horizontal wire in the $band band of $def_file"
  }
}

# figures for the hand-off reports
proc um {value} {
  return [format %.3f [expr {$value / $::units}]]
}

proc count_of {values key} {
  return [expr {[dict exists $values $key] ? [dict get $values $key] : 0}]
}

set lines {}
foreach band {north queue} {
  lassign [dict get $bands $band] x0 y0 x1 y1
  lappend lines [format "band %s %s %s %s %d %.3f %.3f %d %.3f %d %.3f %d %.3f" $band \
    [um $y0] [um $y1] [um [expr {$x1 - $x0}]] [dict get $rows $band] [dict get $row_area $band] \
    [dict get $free_area $band] [dict get $count $band cell] [dict get $area $band cell] \
    [dict get $count $band tap] [dict get $area $band tap] [dict get $count $band fill] [dict get $area $band fill]]
}
foreach band {north queue elsewhere} {
  dict for {name value} [dict get $unit_area $band] {
    lappend lines [format "unit %s %s %d %.3f" $band [string map {{ } _} $name] \
      [dict get $unit_count $band $name] $value]
  }
}
foreach name $layers {
  lappend lines [format "layer %s %s %.3f" $name $direction($name) $pitch($name)]
}
foreach name $layers {
  set tracks [expr {$direction($name) eq "vertical" ? $track_count(north,$name) : 0}]
  set nets [expr {[dict exists $edge_nets $name] ? [llength [lsort -unique [dict get $edge_nets $name]]] : 0}]
  lappend lines [format "edge %s %d %d %d" $name $tracks [count_of $edge_wires $name] $nets]
}
foreach band {north queue} {
  lappend lines [format "busiest %s %s %d" $band [um $busiest_x($band)] $busiest($band)]
  foreach name $layers {
    if {$direction($name) eq "horizontal"} {
      lappend lines [format "cut %s %s %d %d" $band $name $track_count($band,$name) [count_of $at_busiest($band) $name]]
    }
  }
}
lappend lines [format "crossing %d %d" [llength $crossing_nets] [tcl::mathop::+ {*}[dict values $edge_wires]]]
foreach {key nets} [lsort -stride 2 -index 1 -integer -decreasing $links] {
  lappend lines [format "link %s %s %d" {*}$key $nets]
}

if {[info exists ::env(CHECK_BANDS_OUT)] && $::env(CHECK_BANDS_OUT) ne ""} {
  set channel [open $::env(CHECK_BANDS_OUT) w]
  puts $channel "# generated by scripts/band_utilization.tcl from $def_file"
  puts $channel "# band name south-um north-um width-um rows row-um2 free-um2 cells cell-um2 taps tap-um2 fillers filler-um2"
  puts $channel "# unit band name cells cell-um2"
  puts $channel "# layer name direction mean-pitch-um"
  puts $channel "# edge layer tracks wires nets, across the north band's south edge, tracks of vertical layers only"
  puts $channel "# busiest band x-um wires, and cut band layer tracks wires at that x"
  puts $channel "# crossing nets wires"
  puts $channel "# link north-ends south-ends nets"
  puts $channel [join $lines \n]
  close $channel
}

puts "bands of towhee_ptg in $def_file"
puts [join $lines \n]
set shares {}
foreach band {north queue} {
  lappend shares [format "%s band %.1f%% of %.0f um2" $band \
    [expr {100.0 * [dict get $area $band cell] / [dict get $free_area $band]}] [dict get $free_area $band]]
}
puts [format "band_utilization: PASS standard cells in %s, and %d nets across the north band's south edge" \
  [join $shares {, }] [llength $crossing_nets]]
