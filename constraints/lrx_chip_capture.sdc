# Chip, scan capture mode

# Mode
# test_mode high: the clock muxes pass core_clk to every domain
set_case_analysis 1 [get_ports test_mode]
# scan_en low: the scan flops take their functional input
set_case_analysis 0 [get_ports scan_en]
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

# Tester inputs and outputs against the core_clk pin, in the same window as shift mode: inputs 5 to 15 ns
# after the tester's clock edge, outputs strobed 5 ns before the next one
set tester {-clock core_clk}
set inputs [get_ports {spi_mosi spi_cs_n rst_n}]
set_input_delay {*}$tester -max 15.0 $inputs
set_input_delay {*}$tester -min 5.0 $inputs
set outputs [all_outputs]
set_output_delay {*}$tester -max 5.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs

# Lane data against the lane clock pins, for the lane views, and against core_clk, for the chip's registers
foreach lane {0 1 2 3} {
  set lane_data [get_ports lane${lane}_d[*]]
  set_input_delay {*}$tester -max 15.0 -add_delay $lane_data
  set_input_delay {*}$tester -min 5.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -max 10.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -min 0.5 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -max 10.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -min 0.5 -add_delay $lane_data
}

# The lane clocks are defined only so that the lane views time their own pins. In this mode the chip's
# registers behind the lane data pads are clocked by core_clk and judged against the tester's core_clk window
# above, so a path from a lane clock's input delay to a core_clk register is bounded by one period and has no
# hold check, and the same holds from core_clk's input delay to the lane views' pins.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {lane0_clk lane1_clk lane2_clk lane3_clk}]
