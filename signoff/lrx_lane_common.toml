# Electrum-LRX lane partition: what both speed grades' sign-offs share. It includes no limits: each grade's
# configuration includes its own locked limits with this file, and sets the core period of its modes.

design = "designs/lrx_lane.json"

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

# Port budgets of the partition. The lane data inputs keep a 0.2 ns hold bound at the block's pins, because
# the input pads delay the falling clock edge up to about 0.8 ns more than the data.
[[timing.port]]
name = ["lane_d*"]
modes = ["func"]
input_ns = [0.2, 4.0]
both_edges = true
against = "pin"

# The core side's budgets are shares of the core period (the functional constraints'), so they follow the grade
[[timing.port]]
name = ["char_*", "lane_sync"]
modes = ["func"]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_pct = [7.5, 40.0]

[[timing.port]]
name = ["lane_d*", "scan_in", "rst_req_n"]
modes = ["shift"]
input_ns = [0.5, 10.0]

[[timing.port]]
name = ["char_*", "lane_sync", "scan_out"]
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 200.0

# Scan is put in by the layout flow: flops swapped after the floorplan, the chain stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the layout flow stitches the lane's chain between its scan ports after placement; the RTL ties scan_out low"

# Crossings between the lane clock and the core clock
[[crossing]]
scheme = "synchroniser"
from = ["u_elastic_fifo.rd_gray", "u_elastic_fifo.wr_gray", "u_idle_drop.write_locked"]
reason = "Gray pointers of the elastic buffer and the lock flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_req_n"]
to = ["u_core_reset_sync.stage_first", "u_core_reset_sync.stage_last", "u_lane_reset_sync.stage_first", "u_lane_reset_sync.stage_last"]
reason = "reset request, asserted asynchronously and released through each side's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_elastic_fifo.g_entry_gates.g_entry[*].entry"]
to = ["char_count", "char_data", "char_err", "char_k"]
reason = "an entry (a register of its own behind its clock gate) is read on the core side only after its write pointer has crossed through the synchronizer"
