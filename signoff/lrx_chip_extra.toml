# Electrum-LRX chip: the kit's extra layout rules, run on their own since they take over half an hour at the
# chip's size. The layout is one for both grades, so this runs once, with the 133 MHz grade's limits.
include = ["signoff/lrx_chip.limits.toml", "signoff/lrx_chip_common.toml"]
design = "design.json"
name = "lrx_chip-extra"

[[mode]]
name = "func"
sdc = ["constraints/lrx_chip_func.sdc"]
vars = { LRX_CORE_PERIOD = "7.5" }

[[mode]]
name = "shift"
sdc = ["constraints/lrx_chip_shift.sdc"]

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

[decks]
extra_rules = true
