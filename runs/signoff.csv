name,figure,value
cpr_lane,bench_loop_latency_cycles,15
cpr_lane,bench_symbols_per_cycle,40
cpr_lane,bench_workload_end_ns,44478.4
cpr_lane,bench_workload_start_ns,42946.6
cpr_lane,cell_area_um2,9198.19
cpr_lane,core_area_um2,17342
cpr_lane,die_area_um2,19603.9
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,2
cpr_lane,hold_slack_ns,0.011091
cpr_lane,period_ns,0.851
cpr_lane,power_mw,35.7288
cpr_lane,setup_slack_ns,0.032899
cpr_lane,synth_cells,56674
cpr_lane,timed_endpoints,32970
cpr_lane,wire_length_um,432235
cpr_top,bench_loop_latency_cycles,15
cpr_top,bench_symbols_per_cycle,40
cpr_top,bench_workload_end_ns,44478.4
cpr_top,bench_workload_start_ns,42946.6
cpr_top,cell_area_um2,9546.91
cpr_top,core_area_um2,100199
cpr_top,die_area_um2,100199
cpr_top,excepted_endpoints,7185
cpr_top,exceptions,15
cpr_top,hold_slack_ns,0.010742
cpr_top,max_delays_ns,31.702
cpr_top,period_ns,0.851
cpr_top,power_mw,177.078
cpr_top,setup_slack_ns,0.005755
cpr_top,synth_cells,42643
cpr_top,timed_endpoints,68761
cpr_top,wire_length_um,399954
cpr_top_noise_defaults,bench_loop_latency_cycles,15
cpr_top_noise_defaults,bench_symbols_per_cycle,40
cpr_top_noise_defaults,bench_workload_end_ns,44638.4
cpr_top_noise_defaults,bench_workload_start_ns,43106.6
cpr_top_noise_defaults,cell_area_um2,9548.95
cpr_top_noise_defaults,core_area_um2,100199
cpr_top_noise_defaults,die_area_um2,100199
cpr_top_noise_defaults,excepted_endpoints,7185
cpr_top_noise_defaults,exceptions,15
cpr_top_noise_defaults,hold_slack_ns,0.010614
cpr_top_noise_defaults,max_delays_ns,31.702
cpr_top_noise_defaults,period_ns,0.851
cpr_top_noise_defaults,power_mw,177.072
cpr_top_noise_defaults,setup_slack_ns,0.00575
cpr_top_noise_defaults,synth_cells,42574
cpr_top_noise_defaults,timed_endpoints,68761
cpr_top_noise_defaults,wire_length_um,400159
