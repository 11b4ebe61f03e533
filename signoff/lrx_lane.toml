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

# The lane is tested where it stands, in the chip's bench, which needs the chip's SRAM and pad models
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]
