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
wdec_lane,cell_area_um2,5907.29
wdec_lane,core_area_um2,15023.2
wdec_lane,die_area_um2,16124.3
wdec_lane,excepted_endpoints,0
wdec_lane,exceptions,2
wdec_lane,hold_slack_ns,0.007148
wdec_lane,period_ns,0.909
wdec_lane,power_mw,38.0729
wdec_lane,setup_slack_ns,0.049215
wdec_lane,synth_cells,29089
wdec_lane,timed_endpoints,33754
wdec_lane,wire_length_um,277048
