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
bta_eco1,bench_cycles_per_block,32
bta_eco1,bench_latency_cycles,31
bta_eco1,cell_area_um2,18068
bta_eco1,core_area_um2,39613
bta_eco1,die_area_um2,41758.1
bta_eco1,excepted_endpoints,478
bta_eco1,exceptions,19
bta_eco1,hold_slack_ns,0.003537
bta_eco1,max_delays_ns,14.1039
bta_eco1,period_ns,0.888889
bta_eco1,power_mw,105.92
bta_eco1,setup_slack_ns,0.004314
bta_eco1,synth_cells,135733
bta_eco1,timed_endpoints,43448
bta_eco1,wire_length_um,610501
bta_spare,bench_cycles_per_block,32
bta_spare,bench_latency_cycles,31
bta_spare,cell_area_um2,18285.8
bta_spare,core_area_um2,39613
bta_spare,die_area_um2,41758.1
bta_spare,excepted_endpoints,502
bta_spare,exceptions,19
bta_spare,hold_slack_ns,0.005648
bta_spare,max_delays_ns,14.1039
bta_spare,period_ns,0.888889
bta_spare,power_mw,105.986
bta_spare,setup_slack_ns,0.000732
bta_spare,synth_cells,136878
bta_spare,timed_endpoints,43792
bta_spare,wire_length_um,613644
