name,figure,value
ttd_lane,bench_aligner_loop_half_cycles,10
ttd_lane,bench_lane_samples_per_cycle,2
ttd_lane,bench_tx_latency_half_cycles,18
ttd_lane,cell_area_um2,4506.28
ttd_lane,core_area_um2,7505.67
ttd_lane,die_area_um2,7908.54
ttd_lane,excepted_endpoints,8
ttd_lane,exceptions,6
ttd_lane,hold_slack_ns,0.007639
ttd_lane,max_delays_ns,0.3
ttd_lane,period_ns,0.941176
ttd_lane,power_mw,18.3382
ttd_lane,setup_slack_ns,0.034983
ttd_lane,synth_cells,27718
ttd_lane,timed_endpoints,20586
ttd_lane,wire_length_um,93689.7
ttd_top,bench_aligner_loop_half_cycles,10
ttd_top,bench_lane_samples_per_cycle,2
ttd_top,bench_tx_latency_half_cycles,18
ttd_top,cell_area_um2,6064.74
ttd_top,core_area_um2,108358
ttd_top,die_area_um2,110001
ttd_top,excepted_endpoints,1492
ttd_top,exceptions,21
ttd_top,hold_slack_ns,0.006391
ttd_top,max_delays_ns,14.4057
ttd_top,period_ns,0.941176
ttd_top,power_mw,212.522
ttd_top,setup_slack_ns,0.182014
ttd_top,synth_cells,29910
ttd_top,timed_endpoints,35008
ttd_top,wire_length_um,683954
