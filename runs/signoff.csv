name,figure,value
bta,bench_cycles_per_block,32
bta,bench_latency_cycles,31
bta,cell_area_um2,18044.1
bta,core_area_um2,39613
bta,die_area_um2,41758.1
bta,excepted_endpoints,478
bta,exceptions,19
bta,hold_slack_ns,0.000746
bta,max_delays_ns,14.1039
bta,period_ns,0.888889
bta,power_mw,105.912
bta,setup_slack_ns,0.004314
bta,synth_cells,135736
bta,timed_endpoints,43448
bta,wire_length_um,608738
