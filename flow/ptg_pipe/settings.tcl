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

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_trim_cell BUFx2_ASAP7_75t_R
# Insertion windows from the pins, in ps, on the placement estimate, which
# comes out 10 to 15 ps slower than the routed tree. The top feeds pclk
# straight from its port through one buffer of about 30 ps. It needs about
# 255 ps to bring cclk from its north pin to this partition's pin, so cclk
# is held near 300 ps here. That keeps the registers at the cclk ports
# within 250 ps (5% of the test period) of the mean of both trees, which
# both follow in the shift mode.
set insertion_windows {pclk {552 580} cclk {300 330}}

# repair
set hold_margin 5

# eco
set removal_margin 10
set removal_cell HB2xp67_ASAP7_75t_R
