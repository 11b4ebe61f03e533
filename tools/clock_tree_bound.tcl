# Skew bound of the router's tree builder, added from PRE_CTS_TCL: ORFS reads CTS_ARGS after that hook
append ::env(CTS_ARGS) " -max_skew $::env(LRX_CLOCK_SKEW_BOUND)"
# Distance between the builder's buffers on its upper nets, where a level asks for one
if {[info exists ::env(LRX_CLOCK_BUFFER_DISTANCE)] && $::env(LRX_CLOCK_BUFFER_DISTANCE) ne ""} {
  append ::env(CTS_ARGS) " -distance_between_buffers $::env(LRX_CLOCK_BUFFER_DISTANCE)"
}
