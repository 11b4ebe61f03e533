include = "signoff/lrx_chip_base.toml"
design = "build/meco_src/lrx_chip_meco.json"
name = "lrx_chip-meco-extra"

[files]
synth = "build/lrx_chip_meco/synth/lrx_chip.v"
def = "build/lrx_chip_meco/final.def"
gds = "build/lrx_chip_meco/final.gds"

# The lane partition: release 2.0's, from its routed database
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane/views/lrx_lane_slow.lib", typical = "build/lrx_lane/views/lrx_lane_typ.lib", fast = "build/lrx_lane/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane/final.gds"

# The kit's extra rules on the ECO chip, run on their own since they take most of an hour at the chip's size
[decks]
extra_rules = true
