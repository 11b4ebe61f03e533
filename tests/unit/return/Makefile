# Return-lane unit testbench (the simulator, with the kit's cell models for the wrappers' cells)
BUILD ?= ../../../build/control/return
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL = ../../../rtl
SOURCES = tb_return_lane.sv \
	$(RTL)/lrx_return_lane.sv $(RTL)/lrx_return_tx.sv $(RTL)/lrx_encode_8b10b.sv \
	$(RTL)/lrx_status_crossing.sv $(RTL)/lrx_async_fifo.sv $(RTL)/lrx_sync.sv $(RTL)/lrx_clock_forward.sv \
	$(RTL)/lrx_clock_gate.sv ../../netlist/lrx_clock_gate_cells.v
# The kit's clock gate model needs its timing checks to pass the clock, so the project's model stands in for it
KIT_MODELS = -v $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v

.PHONY: run
run: $(BUILD)/Vtb_return_lane
	$(BUILD)/Vtb_return_lane | tee $(BUILD)/run.log
	grep -q "^PASS tb_return_lane" $(BUILD)/run.log

$(BUILD)/Vtb_return_lane: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_return_lane -Mdir $(BUILD) $(SOURCES) $(KIT_MODELS)

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN ../control/kit_cells.vlt --top-module lrx_return_lane $(KIT_MODELS) $(filter-out tb_return_lane.sv %.v,$(SOURCES))
