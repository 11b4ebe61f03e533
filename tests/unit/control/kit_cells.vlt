`verilator_config
// The kit's cell models are read only to resolve the wrappers' cells
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
