# Lane partition, functional mode

source /opt/signoff/sdc.tcl

# Mode
# test_mode low: the clock muxes pass each domain's own clock
set_case_analysis 0 [get_ports test_mode]
# scan_en low: the scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]

# Core clock period: the speed grade's, 7.5 ns at 133 MHz or 6.667 ns at 150 MHz. It comes from the Tcl or
# environment variable LRX_CORE_PERIOD: each sign-off configuration sets it for its mode, and the layout flow
# to the grade that it closes at. Every core budget below follows it. A missing value stops the reading.
if {[info exists ::LRX_CORE_PERIOD]} {
  set ::lrx_core_period $::LRX_CORE_PERIOD
} elseif {[info exists ::env(LRX_CORE_PERIOD)]} {
  set ::lrx_core_period $::env(LRX_CORE_PERIOD)
} else {
  error "LRX_CORE_PERIOD is not set: the core clock's period is the speed grade's (7.5 or 6.667 ns)"
}
if {![string is double -strict $::lrx_core_period] || $::lrx_core_period <= 0} {
  error "LRX_CORE_PERIOD is not a period in ns: '$::lrx_core_period'"
}

# Clocks
create_clock -name lane_clk -period 20.0 [get_ports lane_clk]
create_clock -name core_clk -period $::lrx_core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Data transition
# Data paths are held to 0.75 ns, a tenth of the 133 MHz period: above it a gate's delay moves by more than 1%
# of the period under the 12% spread between nominal and worst-case wire capacitance. The clock tree keeps
# its own, far lower slew.
set_max_transition -data_path 0.75 [all_clocks]

# Boundary
# Timing views are written without the drivers, so the chip counts its own drivers once.
if {![info exists ::lrx_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.2 [all_outputs]

# Lane data, sampled on both edges of lane_clk
# The chip's pads delay the falling clock edge up to 0.8 ns more than the data, so the lane keeps
# hold against 0.2 ns rather than the 1.0 ns seen at the pins.
set lane_data [get_ports {lane_d[*]}]
set_input_delay -clock lane_clk -max 4.0 $lane_data
set_input_delay -clock lane_clk -min 0.2 $lane_data
set_input_delay -clock lane_clk -clock_fall -max 4.0 -add_delay $lane_data
set_input_delay -clock lane_clk -clock_fall -min 0.2 -add_delay $lane_data

# Characters to the deskew unit
# The core side's budgets are shares of the core period: the characters leave the lane within 60% of it
# (4.5 ns at 133 MHz) and the scan ports within 40% (3.0 ns), so the deskew unit keeps the rest at each grade.
set core_side [at_mean_arrival core_clk]
set char_budget [expr {0.6 * $::lrx_core_period}]
set scan_budget [expr {0.4 * $::lrx_core_period}]
set characters [get_ports {char_valid char_data[*] char_k char_err char_count[*] lane_sync}]
set_output_delay {*}$core_side -max $char_budget $characters
set_output_delay {*}$core_side -min 0.0 $characters

# Scan ports
set_input_delay {*}$core_side -max $scan_budget [get_ports scan_in]
set_input_delay {*}$core_side -min 0.5 [get_ports scan_in]
set_output_delay {*}$core_side -max $scan_budget [get_ports scan_out]
set_output_delay {*}$core_side -min 0.0 [get_ports scan_out]

# Reset request
# Synthesis reads these constraints without the reset's bound, which would keep every enable behind a
# reset synchronizer as a multiplexer instead of a clock gate. Layout and sign-off keep the bound.
set_input_delay -clock core_clk 0.0 [get_ports rst_req_n]
if {![info exists ::lrx_synthesis]} {
  # rst_req_n asserts both sides asynchronously, through the synchronizers' clears, and is released through
  # each side's synchronizer. Assertion must reach every clear pin within two core periods, well inside the
  # minimum reset pulse.
  set_max_delay -ignore_clock_latency [expr {2.0 * $::lrx_core_period}] -from [get_ports rst_req_n]
  # Removal at the first synchronizer stage is settled by its second stage.
  set_false_path -hold -from [get_ports rst_req_n]
}

# Elastic buffer crossings
# The Gray pointers pass two-flop synchronizers, and an entry is read only after its pointer has
# crossed. Each path is bounded by one core period so a pointer arrives whole before it is sampled.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks core_clk] -to [get_clocks lane_clk]
# Hold across the two clocks is met by the synchronizers' second stage.
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk]
