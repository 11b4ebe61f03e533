include = "signoff/lrx_chip_base.toml"
name = "lrx_chip-eco-extra"

# The chip after the crosstalk ECO with the kit's extra DRC rules, run on its own since they take most of
# an hour at the chip's size
[files]
synth = "build/lrx_chip/synth/lrx_chip.v"
def = "build/lrx_chip_eco/final.def"
gds = "build/lrx_chip_eco/final.gds"

[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane_eco/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane_eco/views/lrx_lane_slow.lib", typical = "build/lrx_lane_eco/views/lrx_lane_typ.lib", fast = "build/lrx_lane_eco/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane_eco/final.gds"
report = "build/signoff/lrx_lane-eco/report.json"

[decks]
extra_rules = true
