# Narrow column assembly unit testbench (Verilator)
BUILD ?= ../../../build/unit/deskew_column
RTL = ../../../rtl
SOURCES = tb_deskew_column.sv $(RTL)/lrx_deskew_column.sv

.PHONY: run
run: $(BUILD)/Vtb_deskew_column
	$(BUILD)/Vtb_deskew_column | tee $(BUILD)/run.log
	grep -q "^PASS tb_deskew_column" $(BUILD)/run.log

$(BUILD)/Vtb_deskew_column: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_deskew_column -Mdir $(BUILD) $(SOURCES)
