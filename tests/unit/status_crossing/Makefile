# Status crossing unit testbench (Verilator)
BUILD ?= ../../../build/unit/status_crossing
RTL = ../../../rtl
SOURCES = tb_status_crossing.sv $(RTL)/lrx_status_crossing.sv $(RTL)/lrx_sync.sv

.PHONY: run
run: $(BUILD)/Vtb_status_crossing
	$(BUILD)/Vtb_status_crossing | tee $(BUILD)/run.log
	grep -q "^PASS tb_status_crossing" $(BUILD)/run.log

$(BUILD)/Vtb_status_crossing: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_status_crossing -Mdir $(BUILD) $(SOURCES)
