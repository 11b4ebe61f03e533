include = "signoff/lrx_chip_base.toml"
design = "design.json"
name = "lrx_chip-extra"

[files]
synth = "build/lrx_chip/synth/lrx_chip.v"
def = "build/lrx_chip/final.def"
gds = "build/lrx_chip/final.gds"

# The lane partition, from its routed database
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane/views/lrx_lane_slow.lib", typical = "build/lrx_lane/views/lrx_lane_typ.lib", fast = "build/lrx_lane/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane/final.gds"

# The kit's extra rules, run on their own since they take over an hour at the chip's size
[decks]
extra_rules = true
