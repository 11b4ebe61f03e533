# Electrum-LRX lane partition, 150 MHz core grade: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# twice the lane's own estimate of 1,500 cells
cells = 3000

[limits]
# the lane's share of the 3% static drop per rail; the chip holds the other 2%
ir_drop_pct = 1.0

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
name = ["lane_clk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"
