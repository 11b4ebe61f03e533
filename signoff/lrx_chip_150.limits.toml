# Electrum-LRX chip, top level, 150 MHz core grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the top level's own estimate (30,000 cells less four lanes of 1,500)
cells = 48000

[limits]
# 3% static drop per rail, shared as 2% at the chip and 1% inside a lane
ir_drop_pct = 2.0

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
# 150 MHz at the slow corner
period_ns = 6.667

[[timing.clock]]
name = ["lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk", "ref_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["dac_clk"]
modes = ["func"]
period_ns = 11.11

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["lane*_d*"]
modes = ["func"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = ["ret_d*"]
modes = ["func"]
output_ns = [-1.0, 4.0]
against = "pin"

[[timing.port]]
name = ["dac_d*", "dac_frame"]
modes = ["func"]
output_ns = [-1.0, 5.0]
load_ff = 10000.0
against = "pin"

[[timing.port]]
name = ["*"]
load_ff = 10000.0

# The chip's signal ports are its bond pads, which lie on TopMetal2 with the pad ring, so the signal layer
# limit (Metal1 to Metal5) is held at this level by the router's layer range and the layer check of the
# routed DEF, and by each lane's own limits
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Outline at 50% core utilization at synthesis, 2,920 um high from the west pad column
[[goal]]
figure = "die_area_um2"
max = 5000000.0

[[goal]]
figure = "bench_msps"
min = 90.0

[[goal]]
figure = "bench_latency_cycles"
max = 12
