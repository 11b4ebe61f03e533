# Hand-off timing view of the routed lane in one mode at one corner, on sign-off's parasitics at that corner

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}

# The SDC leaves out its drivers here, so the chip counts its own drivers once
set ::lrx_views 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

# Test modes need views of their own, because case analysis on test_mode and lane_clk moves the lane data
# pins from lane_clk to core_clk, and a model keeps only the arcs of the mode it was written in.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LRX_VIEW_NAME) $::env(LRX_VIEW_LIB)
puts "handoff view: wrote $::env(LRX_VIEW_LIB)"
