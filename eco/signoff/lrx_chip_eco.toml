include = "signoff/lrx_chip_base.toml"
name = "lrx_chip-eco"

# The chip after the crosstalk ECO on release 1.1's routed database (eco/crosstalk_eco.tcl)
[files]
synth = "build/lrx_chip/synth/lrx_chip.v"
def = "build/lrx_chip_eco/final.def"
gds = "build/lrx_chip_eco/final.gds"

# The lane after its own ECO, signed off as lrx_lane-eco
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane_eco/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane_eco/views/lrx_lane_slow.lib", typical = "build/lrx_lane_eco/views/lrx_lane_typ.lib", fast = "build/lrx_lane_eco/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane_eco/final.gds"
report = "build/signoff/lrx_lane-eco/report.json"

[decks]
extra_rules = false

# The ECO rebuilds the rst_n, scan_en and test_mode trees, sizes drivers, spaces the victims' wires and routes
# them again. The clock tree is not held: clock buffers on clock nets that spacing alone did not bring under
# the crosstalk bound are one or two sizes larger.
[frozen]
start = "build/lrx_chip/final.def"
keep = ["ports", "logic", "pins", "pin_order", "outline"]
reason = "a crosstalk ECO on release 1.1, which changes buffer trees, cell sizes, the placement of new and resized cells, and wires only"

# Size of the ECO: the rst_n, scan_en and test_mode trees (about 1,300 cells in place of about 2,200 repair
# cells) and the hold cells; the nets routed again are those of the trees and their sinks, the spaced nets
# and the hold paths
[[goal]]
figure = "cells_added"
max = 1700

[[goal]]
figure = "nets_rerouted"
max = 6500
