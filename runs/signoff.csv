name,figure,value
lrx_lane,bench_latency_cycles,9
lrx_lane,bench_msps,90.01
lrx_lane,cell_area_um2,29101.2
lrx_lane,core_area_um2,50275.2
lrx_lane,die_area_um2,55569.6
lrx_lane,excepted_endpoints,68
lrx_lane,exceptions,11
lrx_lane,hold_slack_ns,0.092797
lrx_lane,max_delays_ns,22.5
lrx_lane,period_ns,7.5
lrx_lane,power_mw,1.18149
lrx_lane,setup_slack_ns,1.97194
lrx_lane,synth_cells,1282
lrx_lane,timed_endpoints,1502
lrx_lane,wire_length_um,55005.1
