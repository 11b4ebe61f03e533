# Lane partition, scan shift mode

source /opt/signoff/sdc.tcl

# Mode
# test_mode high: the clock muxes pass core_clk to every domain
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The tester holds lane_clk low while the clock mux passes core_clk.
set_case_analysis 0 [get_ports lane_clk]

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Data transition, as in functional mode
set_max_transition -data_path 0.75 [all_clocks]

# Boundary
# Timing views are written without the drivers, so the chip counts its own drivers once.
if {![info exists ::lrx_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.2 [all_outputs]

# Scan ports
set core_side [at_mean_arrival core_clk]
set_input_delay {*}$core_side -max 10.0 [get_ports scan_in]
set_input_delay {*}$core_side -min 0.5 [get_ports scan_in]
set_output_delay {*}$core_side -max 10.0 [get_ports scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out]

# Reset
# In test mode rst_req_n is the chip's reset pad, which reaches every flop's clear directly; the tester
# drives it against core_clk, so recovery and removal are timed.
set_input_delay {*}$core_side -max 10.0 [get_ports rst_req_n]
set_input_delay {*}$core_side -min 0.5 [get_ports rst_req_n]

# Characters to the deskew unit
set characters [get_ports {char_valid char_data[*] char_k char_err char_count[*] lane_sync}]
set_output_delay {*}$core_side -max 10.0 $characters
set_output_delay {*}$core_side -min 0.0 $characters

# Lane data, launched by the tester against core_clk
set lane_data [get_ports {lane_d[*]}]
set_input_delay {*}$core_side -max 10.0 $lane_data
set_input_delay {*}$core_side -min 0.5 $lane_data
