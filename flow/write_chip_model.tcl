# Timing model of the routed chip at one corner, in a session of its own so that it takes no other corner's delays

foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LRX_NETLIST)
link_design lrx_chip
read_spef $::env(LRX_SPEF)

# The constraints leave out their drivers here, so a board counts its own drivers once
set ::lrx_views 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]

write_timing_model -library_name $::env(LRX_MODEL_NAME) $::env(LRX_MODEL_LIB)
