include = "signoff/lrx_chip_base.toml"
name = "lrx_chip-feco"

# The chip after the functional ECO on release 1.2's routed database (eco/functional_eco.tcl); the reference
# netlist is the fixed RTL synthesized as the chip was
[files]
synth = "build/lrx_chip_feco/synth/lrx_chip.v"
def = "build/lrx_chip_feco/final.def"
gds = "build/lrx_chip_feco/final.gds"

# The lane after its own ECO, signed off as lrx_lane-eco
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane_eco/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane_eco/views/lrx_lane_slow.lib", typical = "build/lrx_lane_eco/views/lrx_lane_typ.lib", fast = "build/lrx_lane_eco/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane_eco/final.gds"
report = "build/signoff/lrx_lane-eco/report.json"

[decks]
extra_rules = false

# Start: release 1.2's routed chip. logic is left out, since the function changes: the underflow toggle's
# clear moves to a new synchronizer. clock_tree is left out, since the dac_clk tree gains the synchronizer's
# two flops as sinks. Filler cells, which give way where a new cell goes, are not counted by the check.
[frozen]
start = "build/lrx_chip_eco/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO on release 1.2: the underflow toggle's own reset synchronizer and repeaters on four reset trunks, placed in the filler cells' sites with every other cell in place; fill is redone only in windows round the change"

# Size, estimated before each run. The first estimate, for the patch with four repeaters, was 100 cells and
# 120 nets; run 32 added three repeaters and measured 28 cells and 140 nets, since the router moved more
# neighbours than estimated. For the final patch: 15 cells of the patch and the repeaters and up to 20 hold
# cells; the patch's 27 nets, up to 30 of the hold cells and up to 100 neighbours
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "nets_rerouted"
max = 160
