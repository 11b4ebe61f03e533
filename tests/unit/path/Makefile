# Packet path unit testbench (the simulator, with the kit's cell and SRAM models for the wrappers)
BUILD ?= ../../../build/path/unit
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RTL = ../../../rtl
DESIGN = $(RTL)/lrx_packet_path.sv $(RTL)/lrx_framer.sv $(RTL)/lrx_crc5.sv $(RTL)/lrx_crc16.sv \
	$(RTL)/lrx_accept.sv $(RTL)/lrx_buffer.sv $(RTL)/lrx_playout.sv $(RTL)/lrx_dac_out.sv \
	$(RTL)/lrx_latency_monitor.sv $(RTL)/lrx_sram_bank.sv $(RTL)/lrx_async_fifo.sv $(RTL)/lrx_sync.sv \
	$(RTL)/lrx_clock_forward.sv $(RTL)/lrx_clock_gate.sv ../../netlist/lrx_clock_gate_cells.v
KIT_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# One test alone from reset: TEST=length_error_ackid or TEST=latency_after_play_reset
TEST ?= all

.PHONY: run lint
run: $(BUILD)/Vtb_packet_path
	$(BUILD)/Vtb_packet_path +test=$(TEST) | tee $(BUILD)/run.log
	grep -q "^PASS tb_packet_path" $(BUILD)/run.log

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN -DFUNCTIONAL --top-module lrx_packet_path lint.vlt \
		$(DESIGN) $(addprefix -v ,$(KIT_MODELS))

$(BUILD)/Vtb_packet_path: tb_packet_path.sv $(DESIGN)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --unroll-count 2 -DFUNCTIONAL -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
		--top-module tb_packet_path -Mdir $(BUILD) tb_packet_path.sv $(DESIGN) $(addprefix -v ,$(KIT_MODELS))
