`verilator_config

// Kit cell models, read only for the clock mux cell
lint_off -file "/opt/pdk/*"

// scan_in is kept for the scan chain that is stitched after placement
lint_off -rule UNUSEDSIGNAL -file "*rtl/lrx_lane.sv" -match "*scan_in*"

// The core side pops every cycle that the elastic FIFO holds a character, so the FIFO never fills and its
// write ready is left open
lint_off -rule PINCONNECTEMPTY -file "*rtl/lrx_lane.sv" -match "*wr_ready*"
