name,figure,value
arc_bank,bench_lookup_latency,9
arc_bank,bench_request_rate,1
arc_bank,bench_retry_rate,0
arc_bank,cell_area_um2,5619.42
arc_bank,core_area_um2,17043.4
arc_bank,die_area_um2,18193
arc_bank,excepted_endpoints,312
arc_bank,exceptions,10
arc_bank,hold_slack_ns,-0.003654
arc_bank,max_delays_ns,11
arc_bank,period_ns,1
arc_bank,power_mw,62.102
arc_bank,setup_slack_ns,0.014457
arc_bank,synth_cells,23358
arc_bank,timed_endpoints,33498
arc_bank,wire_length_um,330104
