name,figure,value
orillia_dbc,bench_host_latency_cycles,3
orillia_dbc,bench_host_latency_spread_cycles,0
orillia_dbc,bench_in_gbps,30.46
orillia_dbc,bench_out_gbps,17.36
orillia_dbc,cell_area_um2,7890.54
orillia_dbc,core_area_um2,23561.9
orillia_dbc,die_area_um2,25474.8
orillia_dbc,excepted_endpoints,352
orillia_dbc,exceptions,10
orillia_dbc,hold_slack_ns,0.009931
orillia_dbc,max_delays_ns,1
orillia_dbc,period_ns,1
orillia_dbc,power_mw,94.2557
orillia_dbc,setup_slack_ns,0.044902
orillia_dbc,synth_cells,42934
orillia_dbc,timed_endpoints,49202
orillia_dbc,wire_length_um,622096
orillia_dbc-eco1,bench_host_latency_cycles,3
orillia_dbc-eco1,bench_host_latency_spread_cycles,0
orillia_dbc-eco1,bench_in_gbps,30.46
orillia_dbc-eco1,bench_out_gbps,17.36
orillia_dbc-eco1,cell_area_um2,7891.26
orillia_dbc-eco1,core_area_um2,23561.9
orillia_dbc-eco1,die_area_um2,25474.8
orillia_dbc-eco1,excepted_endpoints,352
orillia_dbc-eco1,exceptions,10
orillia_dbc-eco1,hold_slack_ns,0.009931
orillia_dbc-eco1,max_delays_ns,1
orillia_dbc-eco1,period_ns,1
orillia_dbc-eco1,power_mw,94.2592
orillia_dbc-eco1,setup_slack_ns,0.044437
orillia_dbc-eco1,synth_cells,42934
orillia_dbc-eco1,timed_endpoints,49202
orillia_dbc-eco1,wire_length_um,622191
orillia_dbc_1g2,bench_host_latency_cycles,3
orillia_dbc_1g2,bench_host_latency_spread_cycles,0
orillia_dbc_1g2,bench_in_gbps,35.96
orillia_dbc_1g2,bench_out_gbps,21.36
orillia_dbc_1g2,cell_area_um2,7902.35
orillia_dbc_1g2,core_area_um2,23561.9
orillia_dbc_1g2,die_area_um2,25474.8
orillia_dbc_1g2,excepted_endpoints,352
orillia_dbc_1g2,exceptions,10
orillia_dbc_1g2,hold_slack_ns,0.009126
orillia_dbc_1g2,max_delays_ns,0.833
orillia_dbc_1g2,period_ns,0.833
orillia_dbc_1g2,power_mw,100.287
orillia_dbc_1g2,setup_slack_ns,0.032517
orillia_dbc_1g2,synth_cells,43828
orillia_dbc_1g2,timed_endpoints,49202
orillia_dbc_1g2,wire_length_um,621902
orillia_dbc_1g2-eco2,bench_dbg_min_spacing_change,4
orillia_dbc_1g2-eco2,bench_dbg_min_spacing_gap0,4
orillia_dbc_1g2-eco2,bench_dbg_min_spacing_gap1,8
orillia_dbc_1g2-eco2,bench_dbg_min_spacing_gap2,16
orillia_dbc_1g2-eco2,bench_dbg_min_spacing_gap3,32
orillia_dbc_1g2-eco2,bench_host_latency_cycles,3
orillia_dbc_1g2-eco2,bench_host_latency_spread_cycles,0
orillia_dbc_1g2-eco2,bench_in_gbps,35.96
orillia_dbc_1g2-eco2,bench_in_gbps_gap1,38.09
orillia_dbc_1g2-eco2,bench_in_gbps_gap2,38.08
orillia_dbc_1g2-eco2,bench_in_gbps_gap3,21.98
orillia_dbc_1g2-eco2,bench_out_gbps,21.36
orillia_dbc_1g2-eco2,bench_out_gbps_gap1,9.76
orillia_dbc_1g2-eco2,bench_out_gbps_gap2,2.46
orillia_dbc_1g2-eco2,bench_out_gbps_gap3,0.89
orillia_dbc_1g2-eco2,bench_rate_window_end_ns,20197
orillia_dbc_1g2-eco2,bench_rate_window_start_ns,6853
orillia_dbc_1g2-eco2,cell_area_um2,8002.03
orillia_dbc_1g2-eco2,core_area_um2,23561.9
orillia_dbc_1g2-eco2,die_area_um2,25474.8
orillia_dbc_1g2-eco2,excepted_endpoints,352
orillia_dbc_1g2-eco2,exceptions,10
orillia_dbc_1g2-eco2,hold_slack_ns,0.009225
orillia_dbc_1g2-eco2,max_delays_ns,0.833
orillia_dbc_1g2-eco2,period_ns,0.833
orillia_dbc_1g2-eco2,power_mw,103.945
orillia_dbc_1g2-eco2,setup_slack_ns,0.0318
orillia_dbc_1g2-eco2,synth_cells,43846
orillia_dbc_1g2-eco2,timed_endpoints,49238
orillia_dbc_1g2-eco2,wire_length_um,623839
orillia_dbc_1g2-eco3,bench_dbg_min_spacing_change,4
orillia_dbc_1g2-eco3,bench_dbg_min_spacing_gap0,4
orillia_dbc_1g2-eco3,bench_dbg_min_spacing_gap1,8
orillia_dbc_1g2-eco3,bench_dbg_min_spacing_gap2,16
orillia_dbc_1g2-eco3,bench_dbg_min_spacing_gap3,32
orillia_dbc_1g2-eco3,bench_dbg_requests_paused,0
orillia_dbc_1g2-eco3,bench_host_latency_cycles,3
orillia_dbc_1g2-eco3,bench_host_latency_spread_cycles,0
orillia_dbc_1g2-eco3,bench_in_gbps,35.96
orillia_dbc_1g2-eco3,bench_in_gbps_gap1,38.09
orillia_dbc_1g2-eco3,bench_in_gbps_gap2,38.08
orillia_dbc_1g2-eco3,bench_in_gbps_gap3,21.98
orillia_dbc_1g2-eco3,bench_out_gbps,21.36
orillia_dbc_1g2-eco3,bench_out_gbps_gap1,9.76
orillia_dbc_1g2-eco3,bench_out_gbps_gap2,2.46
orillia_dbc_1g2-eco3,bench_out_gbps_gap3,0.89
orillia_dbc_1g2-eco3,bench_pause_count,16
orillia_dbc_1g2-eco3,bench_pause_resume_max_cycles,56
orillia_dbc_1g2-eco3,bench_pause_resume_over_bound,0
orillia_dbc_1g2-eco3,bench_rate_window_end_ns,20197
orillia_dbc_1g2-eco3,bench_rate_window_start_ns,6853
orillia_dbc_1g2-eco3,cell_area_um2,8002.03
orillia_dbc_1g2-eco3,core_area_um2,23561.9
orillia_dbc_1g2-eco3,die_area_um2,25474.8
orillia_dbc_1g2-eco3,excepted_endpoints,352
orillia_dbc_1g2-eco3,exceptions,10
orillia_dbc_1g2-eco3,hold_slack_ns,0.009245
orillia_dbc_1g2-eco3,max_delays_ns,0.833
orillia_dbc_1g2-eco3,period_ns,0.833
orillia_dbc_1g2-eco3,power_mw,103.95
orillia_dbc_1g2-eco3,setup_slack_ns,0.03274
orillia_dbc_1g2-eco3,synth_cells,44050
orillia_dbc_1g2-eco3,timed_endpoints,49246
orillia_dbc_1g2-eco3,wire_length_um,624147
orillia_dbc_1g2-eco4,bench_dbg_min_spacing_change,4
orillia_dbc_1g2-eco4,bench_dbg_min_spacing_gap0,4
orillia_dbc_1g2-eco4,bench_dbg_min_spacing_gap1,8
orillia_dbc_1g2-eco4,bench_dbg_min_spacing_gap2,16
orillia_dbc_1g2-eco4,bench_dbg_min_spacing_gap3,32
orillia_dbc_1g2-eco4,bench_dbg_requests_paused,0
orillia_dbc_1g2-eco4,bench_host_latency_cycles,3
orillia_dbc_1g2-eco4,bench_host_latency_spread_cycles,0
orillia_dbc_1g2-eco4,bench_in_event_mismatches,0
orillia_dbc_1g2-eco4,bench_in_event_trbs_per_packet,1100
orillia_dbc_1g2-eco4,bench_in_gbps,35.96
orillia_dbc_1g2-eco4,bench_in_gbps_gap1,38.09
orillia_dbc_1g2-eco4,bench_in_gbps_gap2,38.08
orillia_dbc_1g2-eco4,bench_in_gbps_gap3,21.98
orillia_dbc_1g2-eco4,bench_in_tds_open,0
orillia_dbc_1g2-eco4,bench_out_gbps,21.36
orillia_dbc_1g2-eco4,bench_out_gbps_gap1,9.76
orillia_dbc_1g2-eco4,bench_out_gbps_gap2,2.46
orillia_dbc_1g2-eco4,bench_out_gbps_gap3,0.89
orillia_dbc_1g2-eco4,bench_pause_count,16
orillia_dbc_1g2-eco4,bench_pause_resume_max_cycles,56
orillia_dbc_1g2-eco4,bench_pause_resume_over_bound,0
orillia_dbc_1g2-eco4,bench_rate_window_end_ns,20197
orillia_dbc_1g2-eco4,bench_rate_window_start_ns,6853
orillia_dbc_1g2-eco4,cell_area_um2,8124.78
orillia_dbc_1g2-eco4,core_area_um2,23561.9
orillia_dbc_1g2-eco4,die_area_um2,25474.8
orillia_dbc_1g2-eco4,excepted_endpoints,352
orillia_dbc_1g2-eco4,exceptions,10
orillia_dbc_1g2-eco4,hold_slack_ns,0.009274
orillia_dbc_1g2-eco4,max_delays_ns,0.833
orillia_dbc_1g2-eco4,period_ns,0.833
orillia_dbc_1g2-eco4,power_mw,104.369
orillia_dbc_1g2-eco4,setup_slack_ns,0.01879
orillia_dbc_1g2-eco4,synth_cells,44665
orillia_dbc_1g2-eco4,timed_endpoints,49766
orillia_dbc_1g2-eco4,wire_length_um,650529
orillia_dbc_1g2-eco5,bench_bulk_moves_unconfigured,0
orillia_dbc_1g2-eco5,bench_dbg_min_spacing_change,4
orillia_dbc_1g2-eco5,bench_dbg_min_spacing_gap0,4
orillia_dbc_1g2-eco5,bench_dbg_min_spacing_gap1,8
orillia_dbc_1g2-eco5,bench_dbg_min_spacing_gap2,16
orillia_dbc_1g2-eco5,bench_dbg_min_spacing_gap3,32
orillia_dbc_1g2-eco5,bench_dbg_requests_paused,0
orillia_dbc_1g2-eco5,bench_host_latency_cycles,3
orillia_dbc_1g2-eco5,bench_host_latency_spread_cycles,0
orillia_dbc_1g2-eco5,bench_in_event_mismatches,0
orillia_dbc_1g2-eco5,bench_in_event_trbs_per_packet,1100
orillia_dbc_1g2-eco5,bench_in_gbps,37.19
orillia_dbc_1g2-eco5,bench_in_gbps_gap1,38.09
orillia_dbc_1g2-eco5,bench_in_gbps_gap2,38.09
orillia_dbc_1g2-eco5,bench_in_gbps_gap3,23.91
orillia_dbc_1g2-eco5,bench_in_packets_after_hit,0
orillia_dbc_1g2-eco5,bench_in_tds_open,0
orillia_dbc_1g2-eco5,bench_out_gbps,20.72
orillia_dbc_1g2-eco5,bench_out_gbps_gap1,9.72
orillia_dbc_1g2-eco5,bench_out_gbps_gap2,2.67
orillia_dbc_1g2-eco5,bench_out_gbps_gap3,0.82
orillia_dbc_1g2-eco5,bench_pause_count,16
orillia_dbc_1g2-eco5,bench_pause_resume_max_cycles,51
orillia_dbc_1g2-eco5,bench_pause_resume_over_bound,0
orillia_dbc_1g2-eco5,bench_rate_window_end_ns,20182.8
orillia_dbc_1g2-eco5,bench_rate_window_start_ns,6838.8
orillia_dbc_1g2-eco5,cell_area_um2,8067.71
orillia_dbc_1g2-eco5,core_area_um2,23561.9
orillia_dbc_1g2-eco5,die_area_um2,25474.8
orillia_dbc_1g2-eco5,excepted_endpoints,352
orillia_dbc_1g2-eco5,exceptions,10
orillia_dbc_1g2-eco5,hold_slack_ns,0.010186
orillia_dbc_1g2-eco5,max_delays_ns,0.833
orillia_dbc_1g2-eco5,period_ns,0.833
orillia_dbc_1g2-eco5,power_mw,104.28
orillia_dbc_1g2-eco5,setup_slack_ns,0.019555
orillia_dbc_1g2-eco5,synth_cells,44817
orillia_dbc_1g2-eco5,timed_endpoints,49770
orillia_dbc_1g2-eco5,wire_length_um,634326
orillia_dbc_1g2-eco6,bench_bulk_moves_unconfigured,0
orillia_dbc_1g2-eco6,bench_dbg_min_spacing_change,4
orillia_dbc_1g2-eco6,bench_dbg_min_spacing_gap0,4
orillia_dbc_1g2-eco6,bench_dbg_min_spacing_gap1,8
orillia_dbc_1g2-eco6,bench_dbg_min_spacing_gap2,16
orillia_dbc_1g2-eco6,bench_dbg_min_spacing_gap3,32
orillia_dbc_1g2-eco6,bench_dbg_requests_paused,0
orillia_dbc_1g2-eco6,bench_host_latency_cycles,3
orillia_dbc_1g2-eco6,bench_host_latency_spread_cycles,0
orillia_dbc_1g2-eco6,bench_in_event_mismatches,0
orillia_dbc_1g2-eco6,bench_in_event_trbs_per_packet,1100
orillia_dbc_1g2-eco6,bench_in_gbps,37.19
orillia_dbc_1g2-eco6,bench_in_gbps_gap1,38.09
orillia_dbc_1g2-eco6,bench_in_gbps_gap2,38.09
orillia_dbc_1g2-eco6,bench_in_gbps_gap3,23.91
orillia_dbc_1g2-eco6,bench_in_packets_after_hit,0
orillia_dbc_1g2-eco6,bench_in_tds_open,0
orillia_dbc_1g2-eco6,bench_out_gbps,20.72
orillia_dbc_1g2-eco6,bench_out_gbps_gap1,9.72
orillia_dbc_1g2-eco6,bench_out_gbps_gap2,2.67
orillia_dbc_1g2-eco6,bench_out_gbps_gap3,0.82
orillia_dbc_1g2-eco6,bench_pause_count,16
orillia_dbc_1g2-eco6,bench_pause_resume_max_cycles,51
orillia_dbc_1g2-eco6,bench_pause_resume_over_bound,0
orillia_dbc_1g2-eco6,bench_rate_window_end_ns,20182.8
orillia_dbc_1g2-eco6,bench_rate_window_start_ns,6838.8
orillia_dbc_1g2-eco6,cell_area_um2,8059.02
orillia_dbc_1g2-eco6,core_area_um2,23561.9
orillia_dbc_1g2-eco6,die_area_um2,25474.8
orillia_dbc_1g2-eco6,excepted_endpoints,352
orillia_dbc_1g2-eco6,exceptions,10
orillia_dbc_1g2-eco6,hold_slack_ns,0.009987
orillia_dbc_1g2-eco6,max_delays_ns,0.833
orillia_dbc_1g2-eco6,period_ns,0.833
orillia_dbc_1g2-eco6,power_mw,104.051
orillia_dbc_1g2-eco6,setup_slack_ns,0.026692
orillia_dbc_1g2-eco6,synth_cells,44777
orillia_dbc_1g2-eco6,timed_endpoints,49770
orillia_dbc_1g2-eco6,wire_length_um,625322
