# Capture branch, port budgets against the built tree, then setup and hold repair at both corners

source [file join [file dirname [info script]] capture_clock.tcl]

# The constraints place port delays at the mean clock arrival once the tree stands, so they are read again
set ::clock_tree_built 1
source $::env(LRX_LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
