# Lane unit tests: lint, the decoder against the reference encoder over every code, then the whole lane
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/lane
PDK_ROOT ?= /opt/pdk
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SEEDS ?= 1 2 3 4

RTL := $(addprefix $(ROOT)/rtl/,lrx_lane.sv lrx_lane_capture.sv lrx_comma_align.sv lrx_decode_8b10b.sv \
	lrx_idle_drop.sv lrx_async_fifo.sv lrx_sync.sv lrx_reset_sync.sv lrx_clock_mux.sv lrx_clock_gate.sv)
CELL_MODELS := -v $(CELLS)/sg13g2_stdcell.v -v $(CELLS)/sg13g2_udp.v
# The kit's clock gate model needs its timing checks to pass the clock, so the project's model stands in for it
GATE_MODEL := -Wno-MODDUP $(ROOT)/tests/netlist/lrx_clock_gate_cells.v

# The kit cell models carry specify blocks and a timescale, which the simulator ignores or needs for every file
VERILATOR := verilator --timescale 1ns/1ps -Wno-SPECIFYIGN
BENCH_FLAGS := --binary --timing --build-jobs 4 -Wno-ZERODLY -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

all: lint decode lane

lint:
	$(VERILATOR) --lint-only -Wall lint.vlt $(RTL) $(CELL_MODELS) --top-module lrx_lane

decode:
	mkdir -p $(BUILD)/decode
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BUILD)/decode -o tb lane_code_pkg.sv tb_lrx_decode_8b10b.sv \
		$(ROOT)/rtl/lrx_decode_8b10b.sv --top-module tb_lrx_decode_8b10b > $(BUILD)/decode.build.log
	$(BUILD)/decode/tb

lane:
	mkdir -p $(BUILD)/lane
	$(VERILATOR) $(BENCH_FLAGS) --Mdir $(BUILD)/lane -o tb lane_code_pkg.sv tb_lrx_lane.sv $(RTL) $(GATE_MODEL) $(CELL_MODELS) \
		--top-module tb_lrx_lane > $(BUILD)/lane.build.log
	for seed in $(SEEDS); do $(BUILD)/lane/tb +seed=$$seed || exit 1; done

.PHONY: all lint decode lane
