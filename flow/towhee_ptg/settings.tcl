# floorplan
# The core is as wide as four partitions and three channels. Its height is
# the strip under the partitions, the partitions, the space to the queue
# macros, the macros, their halo and the strip of rows under the north pins.
set core_width 567.864
set south_strip 3.24
set partition_height 84.24
set queue_lift 6.48
set queue_macro_height 84.0
set macro_halo 2.16
set pin_strip 4.32
set core_height [expr {$south_strip + $partition_height + $queue_lift + $queue_macro_height + $macro_halo + $pin_strip}]
set core_margin 1.08

# scan
set reset_sync_pattern {*_reset.stage[12]*}
set sync_first_stage_pattern {*.stage1*}

# macros
set macro_masters {fakeram_256x128}
set block_master ptg_pipe
set pipe_pattern {u_pipe[0-3]}
set macro_pairs {*u_queue?.u_ram_hi.* *u_queue?.u_ram_lo.*}
set pipe_channel 10.8
set queue_gap 21.6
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
# The placer keeps none of its own repair here, because about 8,500 of its
# buffers served only its estimate and the repair after the tree took out
# up to 3,500 of them. Design repair and setup repair follow at placement.
set place_density 0.5
set place_options {-keep_resize_below_overflow 0}
set place_setup_repair 1
# The setup repair at placement buffers nets of the partitions' record
# outputs and others that keep hundreds of ps once placed; its buffers on
# paths with more than this slack in ps come out again.
set place_buffer_recovery_slack 200
# Port buffers stand within 20 um of their pins, where the wire costs under
# 5 ps of a port's budget at SS (BUFx4 driver, the platform's signal wire).
set port_buffer_reach 20

# pictures
set picture_groups {u_queue* u_arbiter.* u_assembly.* u_axil.* u_aclk_gen.* u_core_reset.* u_axi_reset.*}

# clock trees
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set clock_root_buffer BUFx12f_ASAP7_75t_R
set clock_delay_cell BUFx4_ASAP7_75t_R
set clock_trim_cell BUFx2_ASAP7_75t_R
set aclk_gate_pattern {u_aclk_gen.*}
# Insertion windows from the cclk pin, in ps, on the placement estimate,
# which comes out 20 to 40 ps slower than the routed tree at this level. The
# cclk window holds the top's own sinks, and aclk leads cclk by about 175 ps.
set insertion_windows {cclk {580 610} aclk {385 415}}
set partition_clocks {pclk0 pclk pclk1 pclk pclk2 pclk pclk3 pclk cclk cclk}
# the partition trunk runs this far above the partitions' north pins, and
# brings their registers to within this many ps before the top's latest sink
set trunk_lift 3.0
set trunk_margin 45

# Trim windows on the routed trees, in ps, and the cells in front of which
# the delay goes: the tree builder's root, the aclk gate and the partition
# trunk.
set trim_windows {cclk {560 590} aclk {380 418}}
set trim_roots {cclk clkbuf_0_cclk aclk u_aclk_gen.*u_icg partitions cclk_trunk*}

# repair
set hold_margin 5
set route_setup_margin -25

# eco
set removal_margin 10
set removal_cell HB2xp67_ASAP7_75t_R
