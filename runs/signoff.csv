name,figure,value
lrx_chip,bench_latency_cycles,9
lrx_chip,bench_msps,90.01
lrx_chip,cell_area_um2,776365
lrx_chip,core_area_um2,2.19027e+06
lrx_chip,die_area_um2,4.9348e+06
lrx_chip,excepted_endpoints,510
lrx_chip,exceptions,25
lrx_chip,hold_slack_ns,0.086235
lrx_chip,max_delays_ns,62.5
lrx_chip,period_ns,7.5
lrx_chip,power_mw,84.9906
lrx_chip,setup_slack_ns,0.680948
lrx_chip,synth_cells,19764
lrx_chip,timed_endpoints,36482
lrx_chip,wire_length_um,2.26826e+06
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
lrx_chip_150,bench_latency_cycles,9
lrx_chip_150,bench_msps,90.01
lrx_chip_150,cell_area_um2,776365
lrx_chip_150,core_area_um2,2.19027e+06
lrx_chip_150,die_area_um2,4.9348e+06
lrx_chip_150,excepted_endpoints,510
lrx_chip_150,exceptions,25
lrx_chip_150,hold_slack_ns,0.086235
lrx_chip_150,max_delays_ns,60.001
lrx_chip_150,period_ns,6.667
lrx_chip_150,power_mw,86.2774
lrx_chip_150,setup_slack_ns,0.680948
lrx_chip_150,synth_cells,19764
lrx_chip_150,timed_endpoints,36482
lrx_chip_150,wire_length_um,2.26826e+06
lrx_lane,bench_latency_cycles,9
lrx_lane,bench_msps,90.01
lrx_lane,cell_area_um2,27709.5
lrx_lane,core_area_um2,45664.8
lrx_lane,die_area_um2,50883
lrx_lane,excepted_endpoints,68
lrx_lane,exceptions,11
lrx_lane,hold_slack_ns,0.074113
lrx_lane,max_delays_ns,22.5
lrx_lane,period_ns,7.5
lrx_lane,power_mw,1.00087
lrx_lane,setup_slack_ns,1.9643
lrx_lane,synth_cells,1004
lrx_lane,timed_endpoints,1518
lrx_lane,wire_length_um,51047.7
lrx_lane_150,bench_latency_cycles,9
lrx_lane_150,bench_msps,90.01
lrx_lane_150,cell_area_um2,27709.5
lrx_lane_150,core_area_um2,45664.8
lrx_lane_150,die_area_um2,50883
lrx_lane_150,excepted_endpoints,68
lrx_lane_150,exceptions,11
lrx_lane_150,hold_slack_ns,0.074113
lrx_lane_150,max_delays_ns,20.001
lrx_lane_150,period_ns,6.667
lrx_lane_150,power_mw,1.02563
lrx_lane_150,setup_slack_ns,1.6311
lrx_lane_150,synth_cells,1004
lrx_lane_150,timed_endpoints,1518
lrx_lane_150,wire_length_um,51047.7
