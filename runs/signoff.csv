name,figure,value
clie_part,bench_guard_beats_per_kcycle,876
clie_part,bench_lanes,1
clie_part,bench_peak_end_ns,7253
clie_part,bench_peak_start_ns,6921
clie_part,bench_read_latency_cycles,7
clie_part,bench_refresh_cycles,1728
clie_part,bench_table_latency_cycles,1850
clie_part,cell_area_um2,11891.4
clie_part,core_area_um2,30364.7
clie_part,die_area_um2,31216.8
clie_part,excepted_endpoints,0
clie_part,exceptions,2
clie_part,hold_slack_ns,0.001814
clie_part,period_ns,0.8138
clie_part,power_mw,42.6815
clie_part,setup_slack_ns,0.003996
clie_part,synth_cells,72096
clie_part,timed_endpoints,50590
clie_part,wire_length_um,405137
clie_top,bench_guard_beats_per_kcycle,877
clie_top,bench_lanes,1
clie_top,bench_peak_end_ns,7253
clie_top,bench_peak_start_ns,6921
clie_top,bench_read_latency_cycles,7
clie_top,bench_refresh_cycles,1728
clie_top,bench_table_latency_cycles,1850
clie_top,cell_area_um2,7012.28
clie_top,core_area_um2,342088
clie_top,die_area_um2,344867
clie_top,excepted_endpoints,154
clie_top,exceptions,6
clie_top,hold_slack_ns,-0.011161
clie_top,max_delays_ns,0.8138
clie_top,period_ns,0.8138
clie_top,power_mw,399.266
clie_top,refresh_lane_cycles,1728
clie_top,setup_slack_ns,-0.017107
clie_top,synth_cells,32681
clie_top,table_latency_overhead_cycles,122
clie_top,timed_endpoints,39040
clie_top,wire_length_um,1.02085e+06
