# Lane partition, additions for synthesis, read after the functional constraints

# Test mode
# test_mode stays free here, because held low it keeps synthesis from gating any enable. The test clock
# is cut at the clock mux instead, so that lane_clk alone clocks the lane side, as in functional mode.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock core_clk 0.0 [get_ports test_mode]
# The mux's test input carries core_clk only in test mode.
set_disable_timing -from A1 -to X [get_cells u_clock_mux.u_mux]
