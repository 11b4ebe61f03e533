name,figure,value
lrx_chip,bench_latency_cycles,9
lrx_chip,bench_msps,90.01
lrx_chip,cell_area_um2,768808
lrx_chip,core_area_um2,2.23493e+06
lrx_chip,die_area_um2,4.9932e+06
lrx_chip,excepted_endpoints,492
lrx_chip,exceptions,25
lrx_chip,hold_slack_ns,0.135764
lrx_chip,max_delays_ns,62.5
lrx_chip,period_ns,7.5
lrx_chip,power_mw,91.0065
lrx_chip,setup_slack_ns,0.76657
lrx_chip,synth_cells,19751
lrx_chip,timed_endpoints,37813
lrx_chip,wire_length_um,2.26726e+06
lrx_chip-eco,bench_latency_cycles,9
lrx_chip-eco,bench_msps,90.01
lrx_chip-eco,cell_area_um2,776754
lrx_chip-eco,core_area_um2,2.23493e+06
lrx_chip-eco,die_area_um2,4.9932e+06
lrx_chip-eco,excepted_endpoints,492
lrx_chip-eco,exceptions,25
lrx_chip-eco,hold_slack_ns,0.14625
lrx_chip-eco,max_delays_ns,62.5
lrx_chip-eco,period_ns,7.5
lrx_chip-eco,power_mw,91.2621
lrx_chip-eco,setup_slack_ns,0.77327
lrx_chip-eco,synth_cells,19751
lrx_chip-eco,timed_endpoints,37813
lrx_chip-eco,wire_length_um,2.13089e+06
lrx_chip-feco,bench_latency_cycles,9
lrx_chip-feco,bench_msps,90.01
lrx_chip-feco,cell_area_um2,776598
lrx_chip-feco,core_area_um2,2.23493e+06
lrx_chip-feco,die_area_um2,4.9932e+06
lrx_chip-feco,excepted_endpoints,502
lrx_chip-feco,exceptions,25
lrx_chip-feco,hold_slack_ns,0.146284
lrx_chip-feco,max_delays_ns,62.5
lrx_chip-feco,period_ns,7.5
lrx_chip-feco,power_mw,91.2561
lrx_chip-feco,setup_slack_ns,0.773267
lrx_chip-feco,synth_cells,19761
lrx_chip-feco,timed_endpoints,37824
lrx_chip-feco,wire_length_um,2.132e+06
lrx_lane,bench_latency_cycles,9
lrx_lane,bench_msps,90.01
lrx_lane,cell_area_um2,28930.6
lrx_lane,core_area_um2,50275.2
lrx_lane,die_area_um2,55569.6
lrx_lane,excepted_endpoints,68
lrx_lane,exceptions,11
lrx_lane,hold_slack_ns,0.083791
lrx_lane,max_delays_ns,22.5
lrx_lane,period_ns,7.5
lrx_lane,power_mw,1.15646
lrx_lane,setup_slack_ns,1.97091
lrx_lane,synth_cells,1283
lrx_lane,timed_endpoints,1502
lrx_lane,wire_length_um,51735
lrx_lane-eco,bench_latency_cycles,9
lrx_lane-eco,bench_msps,90.01
lrx_lane-eco,cell_area_um2,28943.3
lrx_lane-eco,core_area_um2,50275.2
lrx_lane-eco,die_area_um2,55569.6
lrx_lane-eco,excepted_endpoints,68
lrx_lane-eco,exceptions,11
lrx_lane-eco,hold_slack_ns,0.08382
lrx_lane-eco,max_delays_ns,22.5
lrx_lane-eco,period_ns,7.5
lrx_lane-eco,power_mw,1.15646
lrx_lane-eco,setup_slack_ns,1.97091
lrx_lane-eco,synth_cells,1283
lrx_lane-eco,timed_endpoints,1502
lrx_lane-eco,wire_length_um,51830.2
