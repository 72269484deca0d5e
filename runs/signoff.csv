name,figure,value
arc_bank,bench_lookup_latency,10
arc_bank,bench_request_rate,1
arc_bank,bench_retry_rate,0
arc_bank,cell_area_um2,5645.27
arc_bank,core_area_um2,16951.1
arc_bank,die_area_um2,18095.1
arc_bank,excepted_endpoints,312
arc_bank,exceptions,10
arc_bank,hold_slack_ns,0.004953
arc_bank,max_delays_ns,11
arc_bank,period_ns,1
arc_bank,power_mw,62.251
arc_bank,setup_slack_ns,0.016286
arc_bank,synth_cells,23645
arc_bank,timed_endpoints,33498
arc_bank,wire_length_um,348784
arc_top,bench_lookup_latency,10
arc_top,bench_request_rate,1
arc_top,bench_retry_rate,0
arc_top,cell_area_um2,8433.79
arc_top,core_area_um2,194250
arc_top,die_area_um2,199705
arc_top,excepted_endpoints,284
arc_top,exceptions,18
arc_top,hold_slack_ns,0.000777
arc_top,max_delays_ns,11
arc_top,period_ns,1
arc_top,power_mw,509.195
arc_top,setup_slack_ns,-0.027914
arc_top,synth_cells,30668
arc_top,timed_endpoints,58496
arc_top,wire_length_um,911582
