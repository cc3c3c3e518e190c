name,figure,value
ptg_pipe,bench_capture_cycles_per_candidate,1
ptg_pipe,bench_egress_cycles_per_report,5
ptg_pipe,bench_pclk_fast_egress_cycles_per_report,5
ptg_pipe,bench_pclk_fast_overflow_distance_max,15
ptg_pipe,bench_pclk_fast_record_spacing_min,12
ptg_pipe,bench_pclk_slow_egress_cycles_per_report,5
ptg_pipe,bench_pclk_slow_overflow_distance_max,14
ptg_pipe,bench_pclk_slow_record_spacing_min,11
ptg_pipe,bench_reset_queue_discards,8
ptg_pipe,bench_reset_records_lost,20
ptg_pipe,cell_area_um2,5310.5
ptg_pipe,core_area_um2,10766.1
ptg_pipe,die_area_um2,11231.4
ptg_pipe,excepted_endpoints,990
ptg_pipe,exceptions,17
ptg_pipe,hold_slack_ns,0.00751
ptg_pipe,max_delays_ns,1.411
ptg_pipe,period_ns,0.941
ptg_pipe,power_mw,27.6417
ptg_pipe,setup_slack_ns,0.080133
ptg_pipe,synth_cells,25649
ptg_pipe,timed_endpoints,29512
ptg_pipe,wire_length_um,186820
ptg_pipe_1125,bench_capture_cycles_per_candidate,1
ptg_pipe_1125,bench_egress_cycles_per_report,5
ptg_pipe_1125,bench_pclk_fast_egress_cycles_per_report,5
ptg_pipe_1125,bench_pclk_fast_overflow_distance_max,15
ptg_pipe_1125,bench_pclk_fast_record_spacing_min,12
ptg_pipe_1125,bench_pclk_slow_egress_cycles_per_report,5
ptg_pipe_1125,bench_pclk_slow_overflow_distance_max,14
ptg_pipe_1125,bench_pclk_slow_record_spacing_min,11
ptg_pipe_1125,bench_reset_queue_discards,8
ptg_pipe_1125,bench_reset_records_lost,20
ptg_pipe_1125,cell_area_um2,5310.5
ptg_pipe_1125,core_area_um2,10766.1
ptg_pipe_1125,die_area_um2,11231.4
ptg_pipe_1125,excepted_endpoints,990
ptg_pipe_1125,exceptions,17
ptg_pipe_1125,hold_slack_ns,0.00751
ptg_pipe_1125,max_delays_ns,1.332
ptg_pipe_1125,period_ns,0.888
ptg_pipe_1125,power_mw,29.2907
ptg_pipe_1125,setup_slack_ns,0.027134
ptg_pipe_1125,synth_cells,25649
ptg_pipe_1125,timed_endpoints,29512
ptg_pipe_1125,wire_length_um,186820
towhee_ptg,bench_capture_cycles_per_candidate,1
towhee_ptg,bench_egress_cycles_per_report,5
towhee_ptg,bench_pclk_fast_egress_cycles_per_report,5
towhee_ptg,bench_pclk_fast_overflow_distance_max,15
towhee_ptg,bench_pclk_fast_record_spacing_min,12
towhee_ptg,bench_pclk_slow_egress_cycles_per_report,5
towhee_ptg,bench_pclk_slow_overflow_distance_max,14
towhee_ptg,bench_pclk_slow_record_spacing_min,11
towhee_ptg,bench_reset_queue_discards,8
towhee_ptg,bench_reset_records_lost,20
towhee_ptg,cell_area_um2,5080.52
towhee_ptg,core_area_um2,104720
towhee_ptg,die_area_um2,106366
towhee_ptg,excepted_endpoints,2045
towhee_ptg,exceptions,17
towhee_ptg,hold_slack_ns,0.007252
towhee_ptg,max_delays_ns,3.682
towhee_ptg,multicycles,1
towhee_ptg,period_ns,0.941
towhee_ptg,power_mw,162.811
towhee_ptg,setup_slack_ns,0.029761
towhee_ptg,synth_cells,22391
towhee_ptg,timed_endpoints,31054
towhee_ptg,wire_length_um,595166
towhee_ptg_1125,bench_capture_cycles_per_candidate,1
towhee_ptg_1125,bench_egress_cycles_per_report,5
towhee_ptg_1125,bench_pclk_fast_egress_cycles_per_report,5
towhee_ptg_1125,bench_pclk_fast_overflow_distance_max,15
towhee_ptg_1125,bench_pclk_fast_record_spacing_min,12
towhee_ptg_1125,bench_pclk_slow_egress_cycles_per_report,5
towhee_ptg_1125,bench_pclk_slow_overflow_distance_max,14
towhee_ptg_1125,bench_pclk_slow_record_spacing_min,11
towhee_ptg_1125,bench_reset_queue_discards,8
towhee_ptg_1125,bench_reset_records_lost,20
towhee_ptg_1125,cell_area_um2,5080.52
towhee_ptg_1125,core_area_um2,104720
towhee_ptg_1125,die_area_um2,106366
towhee_ptg_1125,excepted_endpoints,2045
towhee_ptg_1125,exceptions,17
towhee_ptg_1125,hold_slack_ns,0.007252
towhee_ptg_1125,max_delays_ns,3.55
towhee_ptg_1125,multicycles,1
towhee_ptg_1125,period_ns,0.888
towhee_ptg_1125,power_mw,172.467
towhee_ptg_1125,setup_slack_ns,0.022039
towhee_ptg_1125,synth_cells,22391
towhee_ptg_1125,timed_endpoints,31054
towhee_ptg_1125,wire_length_um,595166
