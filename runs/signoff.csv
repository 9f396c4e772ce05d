name,figure,value
ttd_lane,bench_aligner_loop_half_cycles,10
ttd_lane,bench_lane_samples_per_cycle,2
ttd_lane,bench_tx_latency_half_cycles,18
ttd_lane,cell_area_um2,4490
ttd_lane,core_area_um2,7505.67
ttd_lane,die_area_um2,7908.54
ttd_lane,excepted_endpoints,8
ttd_lane,exceptions,6
ttd_lane,hold_slack_ns,0.009742
ttd_lane,max_delays_ns,0.3
ttd_lane,period_ns,0.941176
ttd_lane,power_mw,18.4323
ttd_lane,setup_slack_ns,0.027809
ttd_lane,synth_cells,27504
ttd_lane,timed_endpoints,20586
ttd_lane,wire_length_um,93005.5
ttd_top,bench_aligner_loop_half_cycles,10
ttd_top,bench_lane_samples_per_cycle,2
ttd_top,bench_tx_latency_half_cycles,18
ttd_top,cell_area_um2,6302.83
ttd_top,core_area_um2,108358
ttd_top,die_area_um2,110001
ttd_top,excepted_endpoints,1488
ttd_top,exceptions,21
ttd_top,hold_slack_ns,0.001882
ttd_top,max_delays_ns,14.4057
ttd_top,period_ns,0.941176
ttd_top,power_mw,212.989
ttd_top,setup_slack_ns,0.119266
ttd_top,synth_cells,30043
ttd_top,timed_endpoints,35008
ttd_top,wire_length_um,682060
