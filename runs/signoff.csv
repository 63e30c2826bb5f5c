name,figure,value
cpr_lane,bench_loop_latency_cycles,15
cpr_lane,bench_symbols_per_cycle,40
cpr_lane,bench_workload_end_ns,44478.4
cpr_lane,bench_workload_start_ns,42946.6
cpr_lane,cell_area_um2,8328.94
cpr_lane,core_area_um2,16003.9
cpr_lane,die_area_um2,18265.8
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,2
cpr_lane,hold_slack_ns,0.012827
cpr_lane,period_ns,0.851
cpr_lane,power_mw,34.7481
cpr_lane,setup_slack_ns,0.02233
cpr_lane,synth_cells,51868
cpr_lane,timed_endpoints,31086
cpr_lane,wire_length_um,397269
cpr_top,bench_loop_latency_cycles,15
cpr_top,bench_symbols_per_cycle,40
cpr_top,bench_workload_end_ns,44478.4
cpr_top,bench_workload_start_ns,42946.6
cpr_top,cell_area_um2,9535.99
cpr_top,core_area_um2,94631.5
cpr_top,die_area_um2,94631.5
cpr_top,excepted_endpoints,7173
cpr_top,exceptions,15
cpr_top,hold_slack_ns,0.009957
cpr_top,max_delays_ns,31.702
cpr_top,period_ns,0.851
cpr_top,power_mw,34.3067
cpr_top,setup_slack_ns,0.001203
cpr_top,synth_cells,42666
cpr_top,timed_endpoints,68594
cpr_top,wire_length_um,397243
