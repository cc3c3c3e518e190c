# floorplan
set core_width 567.864
set core_height 224.37
set core_margin 1.08

# scan
set reset_sync_pattern {*_reset.stage[12]*}
set sync_first_stage_pattern {*.stage1*}

# macros
set macro_masters {fakeram_256x128}
set block_master ptg_pipe
set pipe_pattern {u_pipe[0-3]}
set macro_pairs {*u_queue?.u_ram_hi.* *u_queue?.u_ram_lo.*}
set macro_halo 2.16
set south_strip 5.4
set pipe_channel 10.8
set queue_gap 21.6
set queue_lift 6.48
set band_patterns {u_axil.* u_aclk_gen.*}
set queue_shift {36 12 -12 -36}

# pins
set edge_pin_layer M5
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
set max_routing_layer M7

# placement
set place_density 0.5

# pictures
set picture_groups {u_queue* u_arbiter.* u_assembly.* u_axil.* u_aclk_gen.* u_core_reset.* u_axi_reset.*}
