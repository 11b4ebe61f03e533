# Deskew FIFO unit testbench (the simulator, with the project's model of the clock gate cell)
ROOT := ../../..
BUILD := $(ROOT)/build/deskew_fifo
SEEDS ?= 1 2 3
SOURCES := tb_deskew_fifo.sv $(ROOT)/rtl/lrx_deskew_fifo.sv $(ROOT)/rtl/lrx_clock_gate.sv \
	$(ROOT)/tests/netlist/lrx_clock_gate_cells.v

.PHONY: test clean

test: $(BUILD)/Vtb_deskew_fifo
	for seed in $(SEEDS); do $(BUILD)/Vtb_deskew_fifo +seed=$$seed | tee $(BUILD)/run.log; \
	  grep -q '^PASS' $(BUILD)/run.log || exit 1; done

$(BUILD)/Vtb_deskew_fifo: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_deskew_fifo --Mdir $(BUILD) -o Vtb_deskew_fifo $(SOURCES)

clean:
	rm -rf $(BUILD)
