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

# one partition, one queue pair, four AXI cells in the north band and four
# assembly cells below it
set text "module towhee_ptg (input a, output y);\n"
append text "  ptg_pipe u_pipe0 ();\n"
append text "  fakeram_256x128 \\u_queue0.u_ram_hi.u_macro  ();\n"
append text "  fakeram_256x128 \\u_queue0.u_ram_lo.u_macro  ();\n"
set previous a
foreach unit {u_axil u_assembly} {
  for {set i 0} {$i < 4} {incr i} {
    append text "  wire \\$unit.n$i ;\n"
    append text "  INVx1_ASAP7_75t_R \\$unit.cell$i  (.A($previous), .Y(\\$unit.n$i ));\n"
    set previous "\\$unit.n$i "
  }
}
append text "  assign y = $previous;\nendmodule"
set channel [open $output/bands.v w]
puts $channel $text
close $channel
read_verilog $output/bands.v
link_design towhee_ptg

initialize_floorplan -site $site -die_area {0 0 120 131.4} -core_area {1.08 1.08 118.92 130.32}
source $tracks_tcl
set block [ord::get_db_block]

proc place {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
}

# The queue macros end at 116.4 um, so the north band starts at 118.56 um.
place u_pipe0 2.16 6.48
place u_queue0.u_ram_hi.u_macro 50.0 32.4
place u_queue0.u_ram_lo.u_macro 80.0 32.4
for {set i 0} {$i < 4} {incr i} {
  place u_axil.cell$i [expr {10.0 + $i * 0.54}] 120.96
  place u_assembly.cell$i [expr {10.0 + $i * 0.54}] 60.21
}
set band_edge 118560

# the north band emptied
for {set i 0} {$i < 4} {incr i} {
  place u_axil.cell$i [expr {20.0 + $i * 0.54}] 60.21
}
write_def $output/empty_band.def

# the north band under a placement blockage
for {set i 0} {$i < 4} {incr i} {
  place u_axil.cell$i [expr {10.0 + $i * 0.54}] 120.96
}
odb::dbBlockage_create $block 1080 $band_edge 118920 130320
write_def $output/blocked_band.def

# no rows in the north band
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {([$box yMin] + [$box yMax]) / 2.0 > $band_edge} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed from the north band"
write_def $output/no_rows.def
