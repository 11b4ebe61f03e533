# Control unit testbench (the simulator, with the kit's cell models for the wrappers' cells)
BUILD ?= ../../../build/control/control
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL = ../../../rtl
SOURCES = tb_control.sv \
	$(RTL)/lrx_control.sv $(RTL)/lrx_clocks.sv $(RTL)/lrx_spi_slave.sv $(RTL)/lrx_registers.sv \
	$(RTL)/lrx_event_counter.sv $(RTL)/lrx_sync.sv $(RTL)/lrx_reset_sync.sv $(RTL)/lrx_clock_mux.sv \
	$(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

.PHONY: run
run: $(BUILD)/Vtb_control
	$(BUILD)/Vtb_control | tee $(BUILD)/run.log
	grep -q "^PASS tb_control" $(BUILD)/run.log

$(BUILD)/Vtb_control: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_control -Mdir $(BUILD) $(SOURCES)

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN kit_cells.vlt --top-module lrx_control $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v $(filter-out tb_control.sv %.v,$(SOURCES))
