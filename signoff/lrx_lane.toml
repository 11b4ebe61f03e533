include = "signoff/lrx_lane_base.toml"

[files]
synth = "build/lrx_lane/synth/lrx_lane.v"
def = "build/lrx_lane/final.def"
gds = "build/lrx_lane/final.gds"
