# Converter underflow crossing testbench (the simulator, with the kit's cell models for the forwarded clock)
BUILD ?= ../../../build/underflow
KIT_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL = ../../../rtl
SEEDS ?= 1 2 3
SOURCES = tb_underflow_crossing.sv \
	$(RTL)/lrx_dac_out.sv $(RTL)/lrx_clock_forward.sv $(RTL)/lrx_registers.sv $(RTL)/lrx_event_counter.sv \
	$(RTL)/lrx_sync.sv $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

.PHONY: run crossing dac_reset soft_reset
run:
	status=0; \
	$(MAKE) --no-print-directory crossing || status=1; \
	$(MAKE) --no-print-directory dac_reset || status=1; \
	$(MAKE) --no-print-directory soft_reset || status=1; \
	exit $$status

crossing: $(BUILD)/Vtb_underflow_crossing
	for seed in $(SEEDS); do \
		$(BUILD)/Vtb_underflow_crossing +seed=$$seed | tee $(BUILD)/run_$$seed.log; \
		grep -q "^PASS tb_underflow_crossing" $(BUILD)/run_$$seed.log || exit 1; \
	done

$(BUILD)/Vtb_underflow_crossing: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_underflow_crossing -Mdir $(BUILD) $(SOURCES)

# Soft resets of the converter domain alone, with the toggle at 0 and at 1
DAC_RESET_SOURCES = tb_underflow_dac_reset.sv \
	$(RTL)/lrx_clocks.sv $(RTL)/lrx_clock_mux.sv $(RTL)/lrx_reset_sync.sv \
	$(RTL)/lrx_dac_out.sv $(RTL)/lrx_clock_forward.sv $(RTL)/lrx_registers.sv $(RTL)/lrx_event_counter.sv \
	$(RTL)/lrx_sync.sv $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

dac_reset: $(BUILD)/dac_reset/Vtb_underflow_dac_reset
	$(BUILD)/dac_reset/Vtb_underflow_dac_reset | tee $(BUILD)/dac_reset.log
	grep -q "^PASS tb_underflow_dac_reset" $(BUILD)/dac_reset.log

$(BUILD)/dac_reset/Vtb_underflow_dac_reset: $(DAC_RESET_SOURCES)
	mkdir -p $(BUILD)/dac_reset
	verilator --binary --timing -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_underflow_dac_reset -Mdir $(BUILD)/dac_reset $(DAC_RESET_SOURCES)

# Soft resets that cut a packet, with the converter FIFO's read-side clear and the DAC output's clear skewed
SOFT_RESET_SOURCES = tb_underflow_soft_reset.sv \
	$(RTL)/lrx_clocks.sv $(RTL)/lrx_clock_mux.sv $(RTL)/lrx_reset_sync.sv $(RTL)/lrx_async_fifo.sv \
	$(RTL)/lrx_dac_out.sv $(RTL)/lrx_clock_forward.sv $(RTL)/lrx_registers.sv $(RTL)/lrx_event_counter.sv \
	$(RTL)/lrx_sync.sv $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v

soft_reset: $(BUILD)/soft_reset/Vtb_underflow_soft_reset
	$(BUILD)/soft_reset/Vtb_underflow_soft_reset | tee $(BUILD)/soft_reset.log
	grep -q "^PASS tb_underflow_soft_reset" $(BUILD)/soft_reset.log

$(BUILD)/soft_reset/Vtb_underflow_soft_reset: $(SOFT_RESET_SOURCES)
	mkdir -p $(BUILD)/soft_reset
	verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_underflow_soft_reset -Mdir $(BUILD)/soft_reset $(SOFT_RESET_SOURCES)
