include = "signoff/lrx_chip.limits.toml"
design = "design.json"

[files]
synth = "build/lrx_chip/synth/lrx_chip.v"
def = "build/lrx_chip/final.def"
gds = "build/lrx_chip/final.gds"

# Pad cells' timing views, one per corner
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

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane/views/lrx_lane_slow.lib", typical = "build/lrx_lane/views/lrx_lane_typ.lib", fast = "build/lrx_lane/views/lrx_lane_fast.lib" }

# SPI pins: the master changes MOSI and chip select on the falling spi_sclk edge and samples MISO on the rising one
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Shift mode: every pin on the 40 ns test clock
[[timing.port]]
name = ["lane*_d*", "spi_mosi", "spi_cs_n", "rst_n"]
modes = ["shift"]
input_ns = [0.5, 10.0]

[[timing.port]]
name = ["dac_d*", "dac_frame", "dac_clk_out", "ret_d*", "ret_clk_out", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[mode]]
name = "func"
sdc = ["constraints/lrx_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lrx_chip_shift.sdc"]

# Scan is put in by the layout flow: 16 chains from the lane data pads to the DAC pads, through the lanes' chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["u_lane*/scan_in"]
stage = "layout"
reason = "the layout flow stitches 16 chains from the lane data pads to the DAC pads, through the lanes' own chains, and selects the chain ends onto dac_d by test_mode"

[[allow]]
what = "latch"
names = ["u_scan.lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"
