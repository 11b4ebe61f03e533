# Skew bound of the router's tree builder, added from PRE_CTS_TCL: ORFS reads CTS_ARGS after that hook
append ::env(CTS_ARGS) " -max_skew $::env(LRX_CLOCK_SKEW_BOUND)"
