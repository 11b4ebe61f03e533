# Electrum-LRX lane partition, signed off at the 150 MHz (6.667 ns) core grade
include = ["signoff/lrx_lane_150.limits.toml", "signoff/lrx_lane_common.toml"]

# Modes: functional at the grade's core period; shift at the tester's 40 ns in every grade
[[mode]]
name = "func"
sdc = ["constraints/lrx_lane_func.sdc"]
vars = { LRX_CORE_PERIOD = "6.667" }

[[mode]]
name = "shift"
sdc = ["constraints/lrx_lane_shift.sdc"]

# Power of the workload at this grade's core period: the bench runs at 7.5 ns unless told
[power]
workload = "test=workload +period_ns=6.667"

[files]
synth = "build/lrx_lane/synth/lrx_lane.v"
def = "build/lrx_lane/final.def"
gds = "build/lrx_lane/final.gds"
