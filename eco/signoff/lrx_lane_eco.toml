include = "signoff/lrx_lane_base.toml"
name = "lrx_lane-eco"

# The lane after the crosstalk ECO on release 1.1's routed database (eco/crosstalk_eco.tcl)
[files]
synth = "build/lrx_lane/synth/lrx_lane.v"
def = "build/lrx_lane_eco/final.def"
gds = "build/lrx_lane_eco/final.gds"

# The ECO sizes drivers, spaces the victims' wires and routes them again
[frozen]
start = "build/lrx_lane/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]
reason = "a crosstalk ECO on release 1.1, which changes cell sizes, the placement of resized cells, and wires only"

[[goal]]
figure = "cells_added"
max = 0
