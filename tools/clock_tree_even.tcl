# The router evens out the standing clock trees within the same skew bound
repair_clock_tree -max_skew $::env(LRX_CLOCK_SKEW_BOUND)
