include = "signoff/lrx_lane.limits.toml"
design = "designs/lrx_lane.json"

[files]
synth = "build/lrx_lane/synth.v"
def = "build/lrx_lane/final.def"
gds = "build/lrx_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lrx_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_lane_shift.sdc"]
