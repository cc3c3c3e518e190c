proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

source [file join [file dirname [info script]] flat_load.tcl]

# reports
report_parasitic_annotation -report_unannotated
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1
report_tns -digits 1

set verdict PASS
set summary {}
foreach {check delay} {setup max hold min} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$run: no $check slack (got '$slack')"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_path $path
    }
  }
  if {$worst eq ""} {
    fail "$run: no $check path was reported"
  }
  set slack $worst
  set path $worst_path
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  puts [format "flat_timing %s %s %-5s %8.1f ps  %s -> %s" $mode $corner $check $slack $from $to]
  if {$slack < 0} {
    set verdict FAIL
  }
  lappend summary [format "%s %.1f ps" $check $slack]
}
# The top's own sign-off times the capture ports from the ideal pclkN edge,
# because it sees no register on pclkN, so their hold is reported here alone.
if {$mode eq "func"} {
  set paths [find_timing_paths -path_delay min -from [get_ports {cap*_valid cap*_data[*]}] -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "$run: no capture hold path was reported"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "$run: no capture hold slack (got '$slack')"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts [format "flat_timing %s %s capture hold %8.1f ps" $mode $corner $worst]
  if {$worst < 0} {
    set verdict FAIL
  }
  lappend summary [format "capture hold %.1f ps" $worst]
}
puts "flat_timing: $verdict $run, worst [join $summary {, }]"
exit [expr {$verdict ne "PASS"}]
