source $::env(FLOW_DIR)/common/open.tcl

# row pieces narrower than row_min_width would get no tap, so they are dropped
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

save_stage 2_5_taps
