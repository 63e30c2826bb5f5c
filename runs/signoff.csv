name,figure,value
cpr_lane,bench_loop_latency_cycles,15
cpr_lane,bench_symbols_per_cycle,40
cpr_lane,bench_workload_end_ns,44598.4
cpr_lane,bench_workload_start_ns,43066.6
cpr_lane,cell_area_um2,9103.02
cpr_lane,core_area_um2,17342
cpr_lane,die_area_um2,19603.9
cpr_lane,excepted_endpoints,0
cpr_lane,exceptions,2
cpr_lane,hold_slack_ns,0.00914
cpr_lane,period_ns,0.851
cpr_lane,power_mw,35.6095
cpr_lane,setup_slack_ns,0.041777
cpr_lane,synth_cells,56674
cpr_lane,timed_endpoints,32970
cpr_lane,wire_length_um,430820
cpr_top,bench_loop_latency_cycles,15
cpr_top,bench_symbols_per_cycle,40
cpr_top,bench_workload_end_ns,44598.4
cpr_top,bench_workload_start_ns,43066.6
cpr_top,cell_area_um2,9125.51
cpr_top,core_area_um2,100199
cpr_top,die_area_um2,100199
cpr_top,excepted_endpoints,7195
cpr_top,exceptions,15
cpr_top,hold_slack_ns,0.006167
cpr_top,max_delays_ns,31.702
cpr_top,period_ns,0.851
cpr_top,power_mw,176.841
cpr_top,setup_slack_ns,0.011453
cpr_top,synth_cells,43023
cpr_top,timed_endpoints,68863
cpr_top,wire_length_um,388417
