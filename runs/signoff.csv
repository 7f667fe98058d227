name,figure,value
pcs_port,bench_cycles_per_codeword,48
pcs_port,bench_latency_cycles,148
pcs_port,bench_rm_off_equal_lost_segments,0
pcs_port,bench_tx_marker_latency_cycles,153
pcs_port,bench_tx_marker_latency_fast_cycles,158
pcs_port,bench_tx_marker_latency_phase_cycles,126
pcs_port,bench_tx_marker_latency_slow_cycles,155
pcs_port,cell_area_um2,10320.1
pcs_port,core_area_um2,24869
pcs_port,die_area_um2,26332.8
pcs_port,excepted_endpoints,0
pcs_port,exceptions,2
pcs_port,hold_slack_ns,0.009172
pcs_port,period_ns,0.9697
pcs_port,power_mw,101.503
pcs_port,setup_slack_ns,0.02184
pcs_port,synth_cells,66016
pcs_port,timed_endpoints,40158
pcs_port,wire_length_um,486301
pcs_port_eco,bench_cycles_per_codeword,48
pcs_port_eco,bench_latency_cycles,148
pcs_port_eco,bench_rm_off_equal_lost_segments,0
pcs_port_eco,bench_tx_marker_latency_cycles,153
pcs_port_eco,bench_tx_marker_latency_fast_cycles,158
pcs_port_eco,bench_tx_marker_latency_phase_cycles,126
pcs_port_eco,bench_tx_marker_latency_slow_cycles,155
pcs_port_eco,cell_area_um2,10320.3
pcs_port_eco,cells_changed,2
pcs_port_eco,core_area_um2,24869
pcs_port_eco,die_area_um2,26332.8
pcs_port_eco,excepted_endpoints,0
pcs_port_eco,exceptions,2
pcs_port_eco,hold_slack_ns,0.009156
pcs_port_eco,period_ns,0.9697
pcs_port_eco,power_mw,101.502
pcs_port_eco,setup_slack_ns,0.012198
pcs_port_eco,synth_cells,73194
pcs_port_eco,timed_endpoints,40158
pcs_port_eco,wire_length_um,486376
pcs_top,bench_clear_read_waits,24
pcs_top,bench_counter_read_waits,5
pcs_top,bench_cycles_per_codeword,48
pcs_top,bench_latency_cycles,149
pcs_top,bench_relock_worst_cycles,577
pcs_top,bench_rm_offsets_lost_offsets,0
pcs_top,bench_serdes_latency_16_10_cycles,160
pcs_top,bench_serdes_latency_16_10_phase_cycles,128
pcs_top,bench_short_reset_trials,64
pcs_top,bench_status_high_polls,2
pcs_top,cell_area_um2,1183.88
pcs_top,core_area_um2,149382
pcs_top,die_area_um2,154145
pcs_top,excepted_endpoints,522
pcs_top,exceptions,9
pcs_top,hold_slack_ns,0.003509
pcs_top,max_delays_ns,26.3394
pcs_top,period_ns,0.9697
pcs_top,power_mw,422.534
pcs_top,setup_slack_ns,0.047606
pcs_top,synth_cells,5526
pcs_top,timed_endpoints,9574
pcs_top,wire_length_um,83449.1
pcs_top_eco,bench_clear_read_waits,24
pcs_top_eco,bench_counter_read_waits,5
pcs_top_eco,bench_cycles_per_codeword,48
pcs_top_eco,bench_latency_cycles,149
pcs_top_eco,bench_relock_worst_cycles,577
pcs_top_eco,bench_rm_offsets_lost_offsets,0
pcs_top_eco,bench_serdes_latency_16_10_cycles,160
pcs_top_eco,bench_serdes_latency_16_10_phase_cycles,128
pcs_top_eco,bench_short_reset_trials,64
pcs_top_eco,bench_status_high_polls,2
pcs_top_eco,cell_area_um2,1193.5
pcs_top_eco,cells_changed,74
pcs_top_eco,core_area_um2,149382
pcs_top_eco,die_area_um2,154145
pcs_top_eco,excepted_endpoints,522
pcs_top_eco,exceptions,9
pcs_top_eco,hold_slack_ns,0.003475
pcs_top_eco,max_delays_ns,26.3394
pcs_top_eco,period_ns,0.9697
pcs_top_eco,power_mw,422.536
pcs_top_eco,setup_slack_ns,0.047413
pcs_top_eco,synth_cells,8891
pcs_top_eco,timed_endpoints,9638
pcs_top_eco,wire_length_um,84433.8
