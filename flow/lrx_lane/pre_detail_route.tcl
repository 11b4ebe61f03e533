# Fill cells ahead of detailed routing, so the router sees every row filled
filler_placement $::env(FILL_CELLS)
check_placement
