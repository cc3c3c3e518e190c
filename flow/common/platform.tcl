set platform_dir $::env(FLOW_HOME)/platforms/asap7

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# libraries by corner
proc corner_libraries {corner} {
  global platform_dir
  set code [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach file {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
        SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_[format $file $vt $code]
    }
  }
  return $files
}

set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set corner_libs [corner_libraries $corner]

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set port_buffer_cell BUFx2_ASAP7_75t_R
set tracks_tcl $platform_dir/openRoad/make_tracks.tcl
set rc_tcl $platform_dir/setRC.tcl
set rc_rules $platform_dir/rcx_patterns.rules
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# cells kept out of repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

proc macro_views {master} {
  global platform_dir
  return [list $platform_dir/lef/$master.lef $platform_dir/lib/NLDM/$master.lib]
}
