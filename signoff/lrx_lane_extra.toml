# Electrum-LRX lane partition: the kit's extra layout rules, run on their own as at the chip. The layout is
# one for both grades, so this runs once, with the 133 MHz grade's limits.
include = ["signoff/lrx_lane.limits.toml", "signoff/lrx_lane_common.toml"]
name = "lrx_lane-extra"

[[mode]]
name = "func"
sdc = ["constraints/lrx_lane_func.sdc"]
vars = { LRX_CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/lrx_lane_shift.sdc"]

[files]
synth = "build/lrx_lane/synth/lrx_lane.v"
def = "build/lrx_lane/final.def"
gds = "build/lrx_lane/final.gds"

[decks]
extra_rules = true
