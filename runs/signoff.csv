name,figure,value
pcs_port,bench_cycles_per_codeword,48
pcs_port,bench_latency_cycles,159
pcs_port,cell_area_um2,10043.5
pcs_port,core_area_um2,27209.8
pcs_port,die_area_um2,28740.1
pcs_port,excepted_endpoints,0
pcs_port,exceptions,2
pcs_port,hold_slack_ns,0.009011
pcs_port,period_ns,0.9697
pcs_port,power_mw,101.401
pcs_port,setup_slack_ns,0.049112
pcs_port,synth_cells,62770
pcs_port,timed_endpoints,38710
pcs_port,wire_length_um,477509
