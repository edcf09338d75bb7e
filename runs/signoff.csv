name,figure,value
mcl_lane,bench_encoder_freeze_cycles,521
mcl_lane,bench_read_cycles_per_line,8
mcl_lane,bench_read_latency_cycles,20
mcl_lane,bench_rebuild_cycles,1950
mcl_lane,bench_rebuild_read_latency_cycles,534
mcl_lane,bench_write_cycles_per_line,8
mcl_lane,cell_area_um2,12259.8
mcl_lane,core_area_um2,31572.6
mcl_lane,die_area_um2,33137.4
mcl_lane,excepted_endpoints,188
mcl_lane,exceptions,7
mcl_lane,hold_slack_ns,0.007324
mcl_lane,max_delays_ns,1
mcl_lane,period_ns,1
mcl_lane,power_mw,70.9281
mcl_lane,setup_slack_ns,0.002038
mcl_lane,synth_cells,66459
mcl_lane,timed_endpoints,80781
mcl_lane,wire_length_um,781075
mcl_lane_eco,bench_encoder_freeze_cycles,521
mcl_lane_eco,bench_read_cycles_per_line,8
mcl_lane_eco,bench_read_latency_cycles,20
mcl_lane_eco,bench_rebuild_cycles,2940
mcl_lane_eco,bench_rebuild_read_latency_cycles,21
mcl_lane_eco,bench_write_cycles_per_line,8
mcl_lane_eco,cell_area_um2,12276.3
mcl_lane_eco,core_area_um2,31572.6
mcl_lane_eco,die_area_um2,33137.4
mcl_lane_eco,excepted_endpoints,188
mcl_lane_eco,exceptions,7
mcl_lane_eco,hold_slack_ns,0.005358
mcl_lane_eco,max_delays_ns,1
mcl_lane_eco,period_ns,1
mcl_lane_eco,power_mw,70.9436
mcl_lane_eco,setup_slack_ns,0.002548
mcl_lane_eco,synth_cells,66454
mcl_lane_eco,timed_endpoints,80801
mcl_lane_eco,wire_length_um,784948
