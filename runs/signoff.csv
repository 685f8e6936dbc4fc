name,figure,value
wdec_lane,bench_cycles,4860
wdec_lane,bench_escapes_per_chunk,80
wdec_lane,bench_escapes_throughput_pct,130.39
wdec_lane,bench_raw_throughput_pct,100
wdec_lane,bench_sizes_throughput_pct,99.9
wdec_lane,bench_steady_end_ns,3859
wdec_lane,bench_steady_start_ns,1529
wdec_lane,bench_throughput_pct,101.5
wdec_lane,bench_uniform3_throughput_pct,100
wdec_lane,bench_uniform5_throughput_pct,100
wdec_lane,bench_uniform7_throughput_pct,100
wdec_lane,cell_area_um2,5950.24
wdec_lane,core_area_um2,15023.2
wdec_lane,die_area_um2,16124.3
wdec_lane,excepted_endpoints,0
wdec_lane,exceptions,2
wdec_lane,hold_slack_ns,0.008847
wdec_lane,period_ns,0.909
wdec_lane,power_mw,37.8323
wdec_lane,setup_slack_ns,0.028489
wdec_lane,synth_cells,29179
wdec_lane,timed_endpoints,33810
wdec_lane,wire_length_um,272511
wdec_top,bench_cycles,4860
wdec_top,bench_escapes_per_chunk,80
wdec_top,bench_escapes_throughput_pct,130.39
wdec_top,bench_raw_throughput_pct,100
wdec_top,bench_sizes_throughput_pct,99.9
wdec_top,bench_steady_end_ns,3859
wdec_top,bench_steady_start_ns,1529
wdec_top,bench_throughput_pct,101.5
wdec_top,bench_uniform3_throughput_pct,100
wdec_top,bench_uniform5_throughput_pct,100
wdec_top,bench_uniform7_throughput_pct,100
wdec_top,cell_area_um2,5322.94
wdec_top,core_area_um2,167228
wdec_top,die_area_um2,171168
wdec_top,excepted_endpoints,2596
wdec_top,exceptions,14
wdec_top,hold_slack_ns,0.004233
wdec_top,max_delays_ns,0.909
wdec_top,period_ns,0.909
wdec_top,power_mw,244.154
wdec_top,setup_slack_ns,0.018816
wdec_top,synth_cells,20204
wdec_top,timed_endpoints,37388
wdec_top,wire_length_um,861199
wdec_top8,bench_cycles,5410
wdec_top8,bench_escapes_per_chunk,80
wdec_top8,bench_escapes_throughput_bound_pct,99.5
wdec_top8,bench_escapes_throughput_pct,130.56
wdec_top8,bench_raw_throughput_bound_pct,96.97
wdec_top8,bench_raw_throughput_pct,97.71
wdec_top8,bench_sizes_throughput_bound_pct,99.5
wdec_top8,bench_sizes_throughput_pct,99.81
wdec_top8,bench_steady_end_ns,4049
wdec_top8,bench_steady_start_ns,1717
wdec_top8,bench_throughput_bound_pct,99.5
wdec_top8,bench_throughput_pct,101.39
wdec_top8,bench_uniform3_throughput_bound_pct,99.5
wdec_top8,bench_uniform3_throughput_pct,100
wdec_top8,bench_uniform5_throughput_bound_pct,99.5
wdec_top8,bench_uniform5_throughput_pct,100
wdec_top8,bench_uniform7_throughput_bound_pct,99.5
wdec_top8,bench_uniform7_throughput_pct,100
wdec_top8,cell_area_um2,6469.38
wdec_top8,core_area_um2,178274
wdec_top8,die_area_um2,182354
wdec_top8,excepted_endpoints,2596
wdec_top8,exceptions,14
wdec_top8,hold_slack_ns,0.00216
wdec_top8,max_delays_ns,0.909
wdec_top8,period_ns,0.909
wdec_top8,power_mw,330.913
wdec_top8,setup_slack_ns,0.000445
wdec_top8,synth_cells,23929
wdec_top8,timed_endpoints,44720
wdec_top8,wire_length_um,1.22458e+06
