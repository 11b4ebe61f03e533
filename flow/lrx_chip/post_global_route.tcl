# After global routing: the global router's parasitics in a SPEF of each corner, for the stage's timing report

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
