name,figure,value
ttd_lane,bench_aligner_loop_half_cycles,10
ttd_lane,bench_lane_samples_per_cycle,2
ttd_lane,bench_tx_latency_half_cycles,18
ttd_lane,cell_area_um2,4507.92
ttd_lane,core_area_um2,7505.67
ttd_lane,die_area_um2,7908.54
ttd_lane,excepted_endpoints,8
ttd_lane,exceptions,6
ttd_lane,hold_slack_ns,0.008096
ttd_lane,max_delays_ns,0.3
ttd_lane,period_ns,0.941176
ttd_lane,power_mw,18.2995
ttd_lane,setup_slack_ns,0.025756
ttd_lane,synth_cells,27718
ttd_lane,timed_endpoints,20586
ttd_lane,wire_length_um,92282
ttd_top,bench_aligner_loop_half_cycles,10
ttd_top,bench_lane_samples_per_cycle,2
ttd_top,bench_tx_latency_half_cycles,18
ttd_top,cell_area_um2,5989.84
ttd_top,core_area_um2,107917
ttd_top,die_area_um2,109556
ttd_top,excepted_endpoints,1496
ttd_top,exceptions,21
ttd_top,hold_slack_ns,0.007608
ttd_top,max_delays_ns,14.4057
ttd_top,period_ns,0.941176
ttd_top,power_mw,210.869
ttd_top,setup_slack_ns,0.114903
ttd_top,synth_cells,29921
ttd_top,timed_endpoints,35008
ttd_top,wire_length_um,662889
ttd_top_eco1,bench_aligner_loop_half_cycles,10
ttd_top_eco1,bench_lane_samples_per_cycle,2
ttd_top_eco1,bench_tx_latency_half_cycles,18
ttd_top_eco1,cell_area_um2,5998.59
ttd_top_eco1,core_area_um2,107917
ttd_top_eco1,die_area_um2,109556
ttd_top_eco1,excepted_endpoints,1496
ttd_top_eco1,exceptions,21
ttd_top_eco1,hold_slack_ns,0.007698
ttd_top_eco1,max_delays_ns,14.4057
ttd_top_eco1,period_ns,0.941176
ttd_top_eco1,power_mw,210.871
ttd_top_eco1,setup_slack_ns,0.114903
ttd_top_eco1,synth_cells,29990
ttd_top_eco1,timed_endpoints,35012
ttd_top_eco1,wire_length_um,663909
