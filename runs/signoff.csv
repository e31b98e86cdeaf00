name,figure,value
bta,bench_cycles_per_block,32
bta,bench_latency_cycles,30
bta,cell_area_um2,17479
bta,core_area_um2,39125.6
bta,die_area_um2,41195.9
bta,excepted_endpoints,470
bta,exceptions,18
bta,hold_slack_ns,-0.033253
bta,max_delays_ns,14.1039
bta,period_ns,0.888889
bta,power_mw,105.454
bta,setup_slack_ns,-0.029016
bta,synth_cells,131223
bta,timed_endpoints,41690
bta,wire_length_um,583476
