# Chip, scan shift mode

# Mode
# test_mode high: the clock muxes pass core_clk to every domain
set_case_analysis 1 [get_ports test_mode]
# scan_en high: every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# The tester holds the other clock inputs low while their muxes pass core_clk.
set_case_analysis 0 [get_ports {ref_clk dac_clk spi_sclk}]

# Clocks
create_clock -name core_clk -period 40.0 [get_ports core_clk]
# The lane partitions' timing views are the functional ones, which time lane data against lane_clk, so
# each lane clock pin gets a tester clock of the shift period.
create_clock -name lane0_clk -period 40.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 40.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 40.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 40.0 [get_ports lane3_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Data transition
# No limit in this mode: core_clk launches every output here, and their board side takes the 10 pF board
# load. Functional mode holds the same on-chip nets to the limit.

# Board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs and outputs against the core_clk pin. The tester drives inputs 5 to 15 ns after its clock
# edge, clear of the 3 to 5 ns that the clock takes to reach the registers and of the falling edge at 20 ns,
# and strobes outputs 5 ns before the next edge.
set tester {-clock core_clk}
set inputs [get_ports {spi_mosi spi_cs_n rst_n}]
set_input_delay {*}$tester -max 15.0 $inputs
set_input_delay {*}$tester -min 5.0 $inputs
set outputs [all_outputs]
set_output_delay {*}$tester -max 5.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs

# Lane data against the lane clock pins, for the lane views, and against core_clk, for the chain heads.
# The tester drives them in its own window after each edge of the lane clock too, so the lane views see
# the same 5 to 15 ns as every other input.
foreach lane {0 1 2 3} {
  set lane_data [get_ports lane${lane}_d[*]]
  set_input_delay {*}$tester -max 15.0 -add_delay $lane_data
  set_input_delay {*}$tester -min 5.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -max 15.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -min 5.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -max 15.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -min 5.0 -add_delay $lane_data
}

# The lane data pads carry scan-in to the chain heads, which core_clk clocks; the tester drives them against
# core_clk as above. The lane clocks are defined only so that the lane views time their own pins, so a path
# from a lane clock's input delay to a core_clk register is bounded by one shift period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}] -to [get_clocks core_clk]

# Lane data reach the lane views' pins too, where the views time them against the lane clocks. In this mode
# every lane register takes its scan input, so the lane data pins feed no register; the path from the core_clk
# input delay is bounded by one shift period and has no hold check.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
