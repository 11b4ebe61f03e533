include = "signoff/lrx_lane_base.toml"
name = "lrx_lane-extra"

[files]
synth = "build/lrx_lane/synth/lrx_lane.v"
def = "build/lrx_lane/final.def"
gds = "build/lrx_lane/final.gds"

# The kit's extra rules, run on their own as at the chip
[decks]
extra_rules = true
