name,figure,value
bta,bench_cycles_per_block,32
bta,bench_latency_cycles,30
bta,cell_area_um2,17995
bta,core_area_um2,39613
bta,die_area_um2,41758.1
bta,excepted_endpoints,470
bta,exceptions,18
bta,hold_slack_ns,-0.012592
bta,max_delays_ns,14.1039
bta,period_ns,0.888889
bta,power_mw,105.838
bta,setup_slack_ns,-0.02169
bta,synth_cells,133590
bta,timed_endpoints,41454
bta,wire_length_um,596111
