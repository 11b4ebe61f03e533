name,figure,value
lrx_chip,bench_latency_cycles,9
lrx_chip,bench_msps,90.01
lrx_chip,cell_area_um2,828789
lrx_chip,core_area_um2,2.23493e+06
lrx_chip,die_area_um2,4.9932e+06
lrx_chip,excepted_endpoints,502
lrx_chip,exceptions,25
lrx_chip,hold_slack_ns,0.132747
lrx_chip,max_delays_ns,62.5
lrx_chip,period_ns,7.5
lrx_chip,power_mw,93.93
lrx_chip,setup_slack_ns,0.798656
lrx_chip,synth_cells,19783
lrx_chip,timed_endpoints,37674
lrx_chip,wire_length_um,2.25883e+06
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
lrx_lane,cell_area_um2,29440.5
lrx_lane,core_area_um2,50275.2
lrx_lane,die_area_um2,55569.6
lrx_lane,excepted_endpoints,68
lrx_lane,exceptions,11
lrx_lane,hold_slack_ns,0.08794
lrx_lane,max_delays_ns,22.5
lrx_lane,period_ns,7.5
lrx_lane,power_mw,1.15774
lrx_lane,setup_slack_ns,1.98064
lrx_lane,synth_cells,1283
lrx_lane,timed_endpoints,1502
lrx_lane,wire_length_um,53155.6
