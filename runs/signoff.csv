name,figure,value
arc_bank,bench_lookup_latency,10
arc_bank,bench_request_rate,1
arc_bank,bench_retry_rate,0
arc_bank,cell_area_um2,5613.04
arc_bank,core_area_um2,17165.7
arc_bank,die_area_um2,18317.1
arc_bank,excepted_endpoints,312
arc_bank,exceptions,10
arc_bank,hold_slack_ns,0.004947
arc_bank,max_delays_ns,11
arc_bank,period_ns,1
arc_bank,power_mw,62.3686
arc_bank,setup_slack_ns,0.041324
arc_bank,synth_cells,23358
arc_bank,timed_endpoints,33498
arc_bank,wire_length_um,339675
arc_top,bench_lookup_latency,9
arc_top,bench_request_rate,1
arc_top,bench_retry_rate,0
arc_top,cell_area_um2,6391.45
arc_top,core_area_um2,194010
arc_top,die_area_um2,199487
arc_top,excepted_endpoints,284
arc_top,exceptions,18
arc_top,hold_slack_ns,-0.07906
arc_top,max_delays_ns,11
arc_top,period_ns,1
arc_top,power_mw,507.798
arc_top,setup_slack_ns,-0.231833
arc_top,synth_cells,22506
arc_top,timed_endpoints,39614
arc_top,wire_length_um,1.12316e+06
