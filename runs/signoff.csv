name,figure,value
pcs_port,bench_cycles_per_codeword,48
pcs_port,bench_latency_cycles,158
pcs_port,bench_tx_marker_latency_cycles,169
pcs_port,bench_tx_marker_latency_fast_cycles,158
pcs_port,bench_tx_marker_latency_slow_cycles,157
pcs_port,cell_area_um2,10077.3
pcs_port,core_area_um2,24869
pcs_port,die_area_um2,26332.8
pcs_port,excepted_endpoints,0
pcs_port,exceptions,2
pcs_port,hold_slack_ns,0.007783
pcs_port,period_ns,0.9697
pcs_port,power_mw,101.54
pcs_port,setup_slack_ns,0.041303
pcs_port,synth_cells,63201
pcs_port,timed_endpoints,38718
pcs_port,wire_length_um,476306
