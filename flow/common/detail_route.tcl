set clock_tree_built 1
source $::env(FLOW_DIR)/common/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
set drc_report $build_dir/reports/5_2_route_drc.rpt
# Signal wires stay off M1, where a wire over a cell's contact breaks the
# rule that the contact and the M1 shape have the same width (V0.M1.AUX.3).
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -output_drc $drc_report -verbose 1

# A route that ends with violations is tried once more, with the wires of
# the nets at fault taken out first, because the router keeps the wires it
# finds in place.
set channel [open $drc_report]
set faulty {}
foreach line [split [read $channel] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni {VDD VSS}} {
      lappend faulty $name
    }
  }
}
close $channel
set faulty [lsort -unique $faulty]
if {[llength $faulty] > 0} {
  puts "routing again after [llength $faulty] nets at fault: $faulty"
  foreach name $faulty {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
    -output_drc $drc_report -verbose 1
}
check_wiring

save_stage 5_2_detail_route
