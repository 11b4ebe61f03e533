# Chip, functional mode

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
create_clock -name core_clk -period $::lrx_core_period [get_ports core_clk]
create_clock -name lane0_clk -period 20.0 [get_ports lane0_clk]
create_clock -name lane1_clk -period 20.0 [get_ports lane1_clk]
create_clock -name lane2_clk -period 20.0 [get_ports lane2_clk]
create_clock -name lane3_clk -period 20.0 [get_ports lane3_clk]
create_clock -name ref_clk -period 20.0 [get_ports ref_clk]
create_clock -name dac_clk -period 11.11 [get_ports dac_clk]
create_clock -name spi_sclk -period 100.0 [get_ports spi_sclk]

# Forwarded clocks, inverted copies of their masters at the output pins
create_generated_clock -name dac_clk_out -source [get_ports dac_clk] -divide_by 1 -invert [get_ports dac_clk_out]
create_generated_clock -name ret_clk_out -source [get_ports ref_clk] -divide_by 1 -invert [get_ports ret_clk_out]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Data transition
# Data paths of the core and lane clocks are held to 0.75 ns, a tenth of the 133 MHz period: above it a gate's
# delay moves by more than 1% of the period under the 12% spread between nominal and worst-case wire
# capacitance. The clock tree keeps its own, far lower slew. The dac_clk, ref_clk and spi_sclk data end on
# the output pads' board side, whose slew the 10 pF board load sets, so those clocks get no limit.
set_max_transition -data_path 0.75 [get_clocks {core_clk lane0_clk lane1_clk lane2_clk lane3_clk}]

# Board
# The chip's timing models are written without the drivers, so a board counts its own drivers once.
if {![info exists ::lrx_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 10.0 [all_outputs]

# Lane data, both edges, against the lane clock pins
foreach lane {0 1 2 3} {
  set lane_data [get_ports lane${lane}_d[*]]
  set_input_delay -clock lane${lane}_clk -max 4.0 $lane_data
  set_input_delay -clock lane${lane}_clk -min 1.0 $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -max 4.0 -add_delay $lane_data
  set_input_delay -clock lane${lane}_clk -clock_fall -min 1.0 -add_delay $lane_data
}

# Return lane, launched on ref_clk and sampled on the rising edge of ret_clk_out
set return_data [get_ports ret_d[*]]
set_output_delay -clock ret_clk_out -max 4.0 $return_data
set_output_delay -clock ret_clk_out -min -1.0 $return_data

# DAC port, launched on dac_clk and sampled on the rising edge of dac_clk_out
set dac_data [get_ports {dac_d[*] dac_frame}]
set_output_delay -clock dac_clk_out -max 5.0 $dac_data
set_output_delay -clock dac_clk_out -min -1.0 $dac_data

# SPI, mode 0: the master changes MOSI and chip select after the falling edge and samples MISO on the rising one
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -clock_fall -max 10.0 $spi_inputs
set_input_delay -clock spi_sclk -clock_fall -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# Chip reset
# Synthesis reads these constraints without the reset's bound, which would keep every enable behind a
# reset synchronizer as a multiplexer instead of a clock gate. Layout and sign-off keep the bound.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
if {![info exists ::lrx_synthesis]} {
  # rst_n asserts every domain asynchronously, through the synchronizers' clears, and is released through
  # each domain's synchronizer. Assertion must reach every clear pin and lane request within two core
  # periods, well inside the 100 ns minimum pulse.
  set_max_delay -ignore_clock_latency [expr {2.0 * $::lrx_core_period}] -from [get_ports rst_n]
  # Removal at a first synchronizer stage is settled by the second stage.
  set_false_path -hold -from [get_ports rst_n]
}

# Answer queue and width status, core_clk to ref_clk and back
# Gray pointers and handshakes pass two-flop synchronizers, and queue entries are read only after their
# pointer has crossed. Each crossing is bounded by one core period, so a pointer arrives whole.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks core_clk] -to [get_clocks ref_clk]
# Hold across the asynchronous clocks is met by the synchronizers' second stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]
# The read pointer returns to the write side through its synchronizer, bounded alike.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks ref_clk] -to [get_clocks core_clk]
# Hold is met by the synchronizers' second stage.
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks core_clk]

# Converter FIFO and underflow count, core_clk to dac_clk and back
# Gray pointers through synchronizers, entries read after their pointer, bounded by one core period.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks core_clk] -to [get_clocks dac_clk]
# Hold is met by the synchronizers' second stage.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks dac_clk]
# The read pointer and the underflow toggle return through synchronizers, bounded alike.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks dac_clk] -to [get_clocks core_clk]
# Hold is met by the synchronizers' second stage.
set_false_path -hold -from [get_clocks dac_clk] -to [get_clocks core_clk]

# SPI frames, spi_sclk to core_clk and back
# A frame's toggle passes a synchronizer, and its held command and data are read only after it. Bounded by
# one core period.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Hold is met by the synchronizer's second stage.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
# Read data is held in the core domain from the eighth edge and loaded into the shift register eight edges
# later, bounded by one core period.
set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks core_clk] -to [get_clocks spi_sclk]
# The held data is stable for several spi_sclk periods around its load.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# Lane reset requests, core_clk into each lane's reset synchronizer on its lane clock
# A lane_reset bit asserts the request asynchronously, and the lane releases it through its own synchronizer.
foreach lane {0 1 2 3} {
  # Bounded by one core period, as the chip reset is.
  set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
  # Removal is settled by the synchronizer's second stage.
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane${lane}_clk]
}
