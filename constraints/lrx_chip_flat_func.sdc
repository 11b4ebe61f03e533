# Chip timed flat with its lane partitions, functional mode: read after the chip's own constraints, whose
# core period it uses

# Elastic buffer crossings inside each lane, lane clock into core_clk
# The chip's constraints bound core_clk into the lane clocks; the partition bounds the way back itself.
foreach lane {0 1 2 3} {
  # The Gray pointers pass two-flop synchronizers, and an entry is read only after its pointer has crossed.
  # Bounded by one core period, as in the partition's own constraints, so that a pointer arrives whole.
  set_max_delay -ignore_clock_latency $::lrx_core_period -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
  # Hold across the two clocks is met by the synchronizers' second stage.
  set_false_path -hold -from [get_clocks lane${lane}_clk] -to [get_clocks core_clk]
}
