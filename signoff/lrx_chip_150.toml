# Electrum-LRX chip, signed off at the 150 MHz (6.667 ns) core grade
include = ["signoff/lrx_chip_150.limits.toml", "signoff/lrx_chip_common.toml"]
design = "design.json"

# Modes: functional at the grade's core period; shift at the tester's 40 ns in every grade
[[mode]]
name = "func"
sdc = ["constraints/lrx_chip_func.sdc"]
vars = { LRX_CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/lrx_chip_shift.sdc"]

# Power of the workload at this grade's core period: the bench runs at 7.5 ns unless told
[power]
workload = "test=workload +period_ns=6.667"

[files]
synth = "build/lrx_chip/synth/lrx_chip.v"
def = "build/lrx_chip/final.def"
gds = "build/lrx_chip/final.gds"

# The lane partition, from its routed database, counted by the lane's sign-off of the same grade
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane/views/lrx_lane_slow.lib", typical = "build/lrx_lane/views/lrx_lane_typ.lib", fast = "build/lrx_lane/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane/final.gds"
report = "build/signoff/lrx_lane_150/report.json"

# The kit's extra rules are left out above 10,000 cells, as at a release; they run in their own configuration
[decks]
extra_rules = false
