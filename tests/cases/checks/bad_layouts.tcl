foreach name {CASE OUTPUT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "bad_layouts: $name is not set"
    exit 1
  }
}
set case $::env(CASE)
set output [file normalize $::env(OUTPUT)]
file mkdir $output

set ::env(FLOW_DIR) [file normalize flow]
source flow/common/platform.tcl
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}

proc write_netlist {file text} {
  set channel [open $file w]
  puts $channel $text
  close $channel
}

proc place_in_rows {pattern x0 y0 pitch per_row} {
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    set x [expr {round(($x0 + ($n % $per_row) * $pitch) * 1000)}]
    set y [expr {round(($y0 + ($n / $per_row) * 0.27) * 1000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr n
  }
}

proc floorplan {width height} {
  initialize_floorplan -site $::site -die_area [list 0 0 $width $height] \
    -core_area [list 1.08 1.08 [expr {$width - 1.08}] [expr {$height - 1.08}]]
  source $::tracks_tcl
}

switch $case {
  hold {
    # twenty hold buffers beside forty inverters, 45% of the cell area
    set text "module ptg_pipe (input a, output y);\n"
    for {set i 0} {$i < 40} {incr i} {
      append text "  wire n$i;\n  INVx1_ASAP7_75t_R u_inv$i (.A([expr {$i ? "n[expr {$i - 1}]" : "a"}]), .Y(n$i));\n"
    }
    for {set i 1} {$i <= 20} {incr i} {
      set from [expr {$i == 1 ? "n39" : "h[expr {$i - 1}]"}]
      append text "  wire h$i;\n  BUFx2_ASAP7_75t_R hold$i (.A($from), .Y(h$i));\n"
    }
    append text "  assign y = h20;\nendmodule"
    write_netlist $output/hold.v $text
    read_verilog $output/hold.v
    link_design ptg_pipe
    floorplan 20 20
    place_in_rows * 2 2 0.324 40
    write_def $output/hold_over_budget.def
  }
  vt {
    # half of the cells in SLVT
    set text "module ptg_pipe (input a, output y);\n"
    for {set i 0} {$i < 60} {incr i} {
      set vt [expr {$i % 2 ? "SL" : "R"}]
      append text "  wire n$i;\n  INVx1_ASAP7_75t_$vt u_inv$i (.A([expr {$i ? "n[expr {$i - 1}]" : "a"}]), .Y(n$i));\n"
    }
    append text "  assign y = n59;\nendmodule"
    write_netlist $output/vt.v $text
    read_verilog $output/vt.v
    link_design ptg_pipe
    floorplan 20 20
    place_in_rows * 2 2 0.324 40
    write_def $output/slvt_over_limit.def
  }
  clock {
    # four pclk flops behind sixteen buffers and four without, 40 um apart
    set text "module ptg_pipe (input pclk, input cclk, input d, output q);\n"
    append text "  wire p0;\n  assign p0 = pclk;\n"
    for {set i 1} {$i <= 16} {incr i} {
      append text "  wire p$i;\n  BUFx2_ASAP7_75t_R u_delay$i (.A(p[expr {$i - 1}]), .Y(p$i));\n"
    }
    set previous d
    foreach {group clock} {early p0 late p16 core cclk} {
      for {set i 0} {$i < 4} {incr i} {
        append text "  wire ${group}_q$i;\n"
        append text "  DFFHQNx1_ASAP7_75t_R u_${group}$i (.CLK($clock), .D($previous), .QN(${group}_q$i));\n"
        set previous ${group}_q$i
      }
    }
    append text "  assign q = $previous;\nendmodule"
    write_netlist $output/clock.v $text
    read_verilog $output/clock.v
    link_design ptg_pipe
    floorplan 60 20
    place_in_rows u_early* 2 2 1.08 4
    place_in_rows u_delay* 2 5 2.7 16
    place_in_rows u_late* 45 8 1.08 4
    place_in_rows u_core* 2 12 1.08 4
    place_pins -hor_layers M4 -ver_layers M5
    write_def $output/clock_skewed.def
    set channel [open $output/clock_skewed.sdc w]
    puts $channel "create_clock -name pclk -period 941 \[get_ports pclk\]"
    puts $channel "create_clock -name cclk -period 941 \[get_ports cclk\]"
    close $channel
  }
  floorplan_block {
    # a square partition, nearly empty
    set channel [open $output/square_block.lef w]
    puts $channel "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
    puts $channel "MACRO ptg_pipe\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE 100 BY 100 ;"
    puts $channel "  PIN a\n    DIRECTION INPUT ;\n    USE SIGNAL ;\n    PORT\n      LAYER M5 ;\n        RECT 50 0 50.024 0.084 ;\n    END\n  END a"
    puts $channel "END ptg_pipe\n\nEND LIBRARY"
    close $channel
    set text "module ptg_pipe (input a, output y);\n"
    for {set i 0} {$i < 100} {incr i} {
      append text "  wire n$i;\n  BUFx2_ASAP7_75t_R u_buf$i (.A([expr {$i ? "n[expr {$i - 1}]" : "a"}]), .Y(n$i));\n"
    }
    append text "  assign y = n99;\nendmodule"
    write_netlist $output/square_block.v $text
    read_verilog $output/square_block.v
    link_design ptg_pipe
    floorplan 100 100
    place_in_rows * 2 2 0.324 100
    write_def $output/square_block.def
  }
  floorplan_top {
    # four partitions with 20 um channels
    read_lef $output/square_block.lef
    set text "module towhee_ptg (input a0, input a1, input a2, input a3);\n"
    for {set n 0} {$n < 4} {incr n} {
      append text "  ptg_pipe u_pipe$n (.a(a$n));\n"
    }
    append text "endmodule"
    write_netlist $output/wide_channels.v $text
    read_verilog $output/wide_channels.v
    link_design towhee_ptg
    floorplan 470 120
    for {set n 0} {$n < 4} {incr n} {
      set inst [[ord::get_db_block] findInst u_pipe$n]
      $inst setLocation [expr {round((5 + $n * 120) * 1000)}] 5000
      $inst setPlacementStatus FIRM
    }
    write_def $output/wide_channels.def
  }
  default {
    puts "bad_layouts: no case $case"
    exit 1
  }
}
