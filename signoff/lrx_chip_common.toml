# Electrum-LRX chip: what both speed grades' sign-offs share. It includes no limits: each grade's
# configuration includes its own locked limits with this file, and sets the core period of its modes.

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

# SPI pins: the master changes MOSI and chip select on the falling spi_sclk edge and samples MISO on the rising one
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 10.0]

# Shift mode: the tester drives every input 5 to 15 ns after its clock edge at the pin, and strobes outputs
# 5 ns before the next edge
[[timing.port]]
name = ["lane*_d*", "spi_mosi", "spi_cs_n", "rst_n"]
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = ["dac_d*", "dac_frame", "dac_clk_out", "ret_d*", "ret_clk_out", "spi_miso"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# Scan is put in by the layout flow: 16 chains from the lane data pads to the DAC pads, through the lanes' chains
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow stitches 16 chains from the lane data pads to the DAC pads, through the lanes' own chains, and selects the chain ends onto dac_d by test_mode"

[[allow]]
what = "latch"
names = ["u_scan.lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"


# Pad ring: the kit's I/O cells and the platform's bond pad
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_Filler10000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"

[[macro]]
name = "sg13g2_IOPadIn"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tests/netlist/lrx_pad_cells.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tests/netlist/lrx_pad_cells.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tests/netlist/lrx_pad_cells.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tests/netlist/lrx_pad_cells.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tests/netlist/lrx_pad_cells.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tests/netlist/lrx_pad_cells.v"]

# The board's 10 pF lies above the output pads' Liberty limits, though inside their delay tables
[[timing.macro_pin]]
name = ["u_pads.u_pad_dac_d*/pad", "u_pads.u_pad_dac_frame/pad", "u_pads.u_pad_dac_clk_out/pad", "u_pads.u_pad_ret_d*/pad", "u_pads.u_pad_ret_clk_out/pad", "u_pads.u_pad_spi_miso/pad"]
reason = "the board's 10 pF load on each output lies above the output pads' Liberty limits and inside their delay tables' range"


# Clock-domain crossings

# Domain reset requests
[[crossing]]
scheme = "reset"
from = ["rst_n", "u_control.u_registers.control"]
to = ["u_control.u_clocks.u_*_reset_sync.stage_first", "u_control.u_clocks.u_*_reset_sync.stage_last"]
modes = ["func"]
reason = "the chip reset and the CONTROL soft-reset bits form each domain's request, which asserts at once and is released through the domain's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "u_control.u_registers.control"]
to = ["u_lane*.rst_req_n"]
modes = ["func"]
reason = "a lane's reset request asserts at once and is released inside the hardened lane through its own synchronizer on each side, listed as the lane's reset crossing"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_control.u_spi_slave.frame_started", "u_control.u_spi_slave.bit_count", "u_control.u_spi_slave.shift_in", "u_control.u_spi_slave.read_frame", "u_control.u_spi_slave.spi_miso", "u_control.u_spi_slave.address_hold", "u_control.u_spi_slave.data_hold", "u_control.u_spi_slave.read_toggle", "u_control.u_spi_slave.write_toggle"]
modes = ["func"]
reason = "spi_sclk has no reset synchronizer, since it runs only inside frames; a frame that rst_n cuts keeps bit_count at 0 until spi_cs_n rises, so no held register loads at release and the shift register's content is discarded, and a new frame must give its first rising edge after rst_n has risen"

# Test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "with test_mode at 1 every domain reset and the SPI clear are the rst_n pad itself, which the tester holds high while shifting"

# Two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_spi_slave.read_toggle", "u_control.u_spi_slave.write_toggle"]
reason = "the SPI slave toggles one bit per read or write access, synchronized into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_return.u_answer_queue.wr_gray", "u_return.u_answer_queue.rd_gray", "u_return.u_width_crossing.request", "u_return.u_width_crossing.acknowledge"]
reason = "answer queue Gray pointers and the width status request and acknowledge toggles between core_clk and ref_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_path.u_converter_fifo.wr_gray", "u_path.u_converter_fifo.rd_gray", "u_path.u_dac_out.pop_gray"]
reason = "converter FIFO Gray pointers and the DAC side's pop count in Gray code between core_clk and dac_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_registers.control[3]"]
reason = "CONTROL bit 3 (offset_binary) is quasi-static and crosses into dac_clk through a two-flop synchronizer cleared by rst_n alone; the bench checks that each sample leaves whole in one format"

[[crossing]]
scheme = "synchroniser"
from = ["u_path.u_dac_out.underflow_toggle"]
reason = "the underflow toggle changes once per dac_clk cycle at most and is edge-detected on core_clk after the synchronizer"

# Data behind a synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_return.u_answer_queue.storage"]
to = ["u_return.u_transmitter.symbol"]
reason = "an answer queue entry is read on ref_clk only after its write pointer has crossed through the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_path.u_converter_fifo.storage"]
to = ["u_path.u_dac_out.dac_d", "u_path.u_dac_out.dac_frame", "u_path.u_dac_out.in_packet"]
reason = "a converter FIFO entry is read on dac_clk only after its write pointer has crossed through the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_return.u_width_crossing.held"]
to = ["u_return.u_width_crossing.dst_data"]
reason = "the width and lane mask are held on core_clk while a request is outstanding and loaded on ref_clk when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_spi_slave.address_hold", "u_control.u_spi_slave.data_hold"]
to = ["u_control.u_spi_slave.access_address", "u_control.u_spi_slave.access_data"]
reason = "the address and write data are held on spi_sclk until a later frame and captured on core_clk once the synchronized access toggle has changed"

# SPI read data
[[crossing]]
scheme = "other"
from = ["u_control.u_spi_slave.read_hold"]
to = ["u_control.u_spi_slave.spi_miso"]
modes = ["func"]
reason = "read_hold is loaded a few core cycles after a read frame's 8th rising edge and stays still until the next read frame's capture; spi_miso first takes it on the 16th falling edge, eight SPI clocks later"
