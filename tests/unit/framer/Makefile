# Framer unit testbench (Verilator), with the chip testbench's packet builder
BUILD ?= ../../../build/unit/framer
RTL = ../../../rtl
SOURCES = ../../../tb/lrx_tb_pkg.sv tb_framer.sv $(RTL)/lrx_framer.sv $(RTL)/lrx_crc5.sv $(RTL)/lrx_crc16.sv

.PHONY: run
run: $(BUILD)/Vtb_framer
	$(BUILD)/Vtb_framer | tee $(BUILD)/run.log
	grep -q "^PASS tb_framer" $(BUILD)/run.log

$(BUILD)/Vtb_framer: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
		--top-module tb_framer -Mdir $(BUILD) $(SOURCES)
