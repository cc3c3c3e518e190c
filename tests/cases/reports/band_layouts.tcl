foreach name {OUTPUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "band_layouts: $name is not set"
    exit 1
  }
}
set output [file normalize $::env(OUTPUT)]
file mkdir $output

set ::env(FLOW_DIR) [file normalize flow]
source flow/common/platform.tcl
source flow/towhee_ptg/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef [lindex [macro_views fakeram_256x128] 0]

# a partition abstract of 40 x 21.6 um without pins
set channel [open $output/ptg_pipe.lef w]
puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
puts $channel "MACRO ptg_pipe\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 40 BY 21.6 ;\nEND ptg_pipe\nEND LIBRARY"
close $channel
read_lef $output/ptg_pipe.lef

# one partition, the macros on either side of the gap between queue pairs
# 1 and 2, and a chain from port a to port y through two port buffers, four
# AXI cells in the pin strip, four assembly cells in the gap and two
# registers of pipe 0 above its partition
set text "module towhee_ptg (input a, output y);\n"
append text "  ptg_pipe u_pipe0 ();\n"
append text "  fakeram_256x128 \\u_queue1.u_ram_lo.u_macro  ();\n"
append text "  fakeram_256x128 \\u_queue2.u_ram_hi.u_macro  ();\n"
append text "  wire from_port;\n"
append text "  wire to_port;\n"
append text "  BUFx2_ASAP7_75t_R input1 (.A(a), .Y(from_port));\n"
set previous from_port
set chain {}
foreach unit {u_axil u_assembly} {
  for {set i 0} {$i < 4} {incr i} {
    lappend chain "$unit.cell$i"
  }
}
lappend chain {u_axil.u_regs.g_pipe[0].cell0} {u_axil.u_regs.g_pipe[0].cell1}
foreach cell $chain {
  append text "  wire \\$cell.y ;\n"
  append text "  INVx1_ASAP7_75t_R \\$cell  (.A($previous), .Y(\\$cell.y ));\n"
  set previous "\\$cell.y "
}
append text "  BUFx2_ASAP7_75t_R output1 (.A($previous), .Y(to_port));\n"
append text "  assign y = to_port;\nendmodule"
set channel [open $output/bands.v w]
puts $channel $text
close $channel
read_verilog $output/bands.v
link_design towhee_ptg

initialize_floorplan -site $site -die_area {0 0 100 124.2} -core_area {1.08 1.08 98.92 123.12}
source $tracks_tcl
set block [ord::get_db_block]
place_pin -pin_name a -layer $edge_pin_layer -location {20.0 124.2} -pin_size {0.048 0.48}
place_pin -pin_name y -layer $edge_pin_layer -location {80.0 124.2} -pin_size {0.048 0.48}

proc place {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}

# The macros end at 116.4 um, so the pin strip starts at 118.56 um, and the
# gap runs from 48.88 to 67.84 um.
place u_pipe0 2.16 4.32
place u_queue1.u_ram_lo.u_macro 30.0 32.4
place u_queue2.u_ram_hi.u_macro 70.0 32.4
place input1 20.0 121.23
place output1 80.0 121.23
for {set i 0} {$i < 4} {incr i} {
  place u_axil.cell$i [expr {30.0 + $i * 0.54}] 120.96
  place u_assembly.cell$i [expr {55.0 + $i * 0.54}] 60.21
}
place {u_axil.u_regs.g_pipe\[0\].cell0} 20.0 30.24
place {u_axil.u_regs.g_pipe\[0\].cell1} 20.54 30.24
set strip_edge 118560
write_def $output/good.def

# the gap emptied
for {set i 0} {$i < 4} {incr i} {
  place u_assembly.cell$i [expr {10.0 + $i * 0.54}] 60.21
}
write_def $output/empty_band.def

# the pin strip under a placement blockage
for {set i 0} {$i < 4} {incr i} {
  place u_assembly.cell$i [expr {55.0 + $i * 0.54}] 60.21
}
odb::dbBlockage_create $block 1080 $strip_edge 98920 123120
write_def $output/blocked_band.def

# no rows in the pin strip
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 > $strip_edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed from the pin strip"
write_def $output/no_rows.def
