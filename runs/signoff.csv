name,figure,value
lrx_chip,bench_latency_cycles,9
lrx_chip,bench_msps,90.01
lrx_chip,cell_area_um2,773422
lrx_chip,core_area_um2,2.19027e+06
lrx_chip,die_area_um2,4.9348e+06
lrx_chip,excepted_endpoints,510
lrx_chip,exceptions,25
lrx_chip,hold_slack_ns,0.054259
lrx_chip,max_delays_ns,62.5
lrx_chip,period_ns,7.5
lrx_chip,power_mw,85.5994
lrx_chip,setup_slack_ns,0.658533
lrx_chip,synth_cells,19757
lrx_chip,timed_endpoints,36476
lrx_chip,wire_length_um,2.27858e+06
lrx_chip-meco,bench_latency_cycles,9
lrx_chip-meco,bench_msps,90.01
lrx_chip-meco,cell_area_um2,828789
lrx_chip-meco,core_area_um2,2.23493e+06
lrx_chip-meco,die_area_um2,4.9932e+06
lrx_chip-meco,excepted_endpoints,510
lrx_chip-meco,exceptions,25
lrx_chip-meco,hold_slack_ns,0.131876
lrx_chip-meco,max_delays_ns,62.5
lrx_chip-meco,period_ns,7.5
lrx_chip-meco,power_mw,93.942
lrx_chip-meco,setup_slack_ns,0.552057
lrx_chip-meco,synth_cells,19759
lrx_chip-meco,timed_endpoints,37700
lrx_chip-meco,wire_length_um,2.26386e+06
lrx_lane,bench_latency_cycles,9
lrx_lane,bench_msps,90.01
lrx_lane,cell_area_um2,27827.5
lrx_lane,core_area_um2,45884.4
lrx_lane,die_area_um2,51106.2
lrx_lane,excepted_endpoints,68
lrx_lane,exceptions,11
lrx_lane,hold_slack_ns,0.082842
lrx_lane,max_delays_ns,22.5
lrx_lane,period_ns,7.5
lrx_lane,power_mw,1.00327
lrx_lane,setup_slack_ns,1.95939
lrx_lane,synth_cells,1008
lrx_lane,timed_endpoints,1518
lrx_lane,wire_length_um,50072.3
