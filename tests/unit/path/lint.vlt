`verilator_config

// Kit cell and SRAM models, read only for the wrappers
lint_off -file "/opt/pdk/*"

// The kit models carry a timescale and the project's RTL does not
lint_off -rule TIMESCALEMOD
