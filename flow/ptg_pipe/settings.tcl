# floorplan
set core_width 131.166
set core_height 82.08
set core_margin 1.08

# scan
set reset_sync_pattern {*reset_sync.stage[12]*}
set sync_first_stage_pattern {*.stage1*}

# macros
set macro_masters {fakeregfile_128x64}
set macro_pairs {*u_dedup.u_ram0.* *u_dedup.u_ram1.*}
set macro_halo 2.16
set table_gap 21.6

# pins
set edge_pin_layer M5
set south_pitch 0.192
set north_pitch 0.24

# taps
set tap_distance 20
set row_min_width 14

# power grid
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 1.2

# routing
set min_routing_layer M2
set max_routing_layer M5

# placement
set place_density 0.62

# pictures
set picture_groups {u_capture.* u_dedup.* u_record.* u_fifo.* u_ctrl.*}
