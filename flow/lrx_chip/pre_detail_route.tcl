# Fill cells before detailed routing, so that the router sees them
filler_placement $::env(FILL_CELLS)
check_placement
