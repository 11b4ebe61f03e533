# Deskew unit testbench (Verilator)
ROOT := ../../..
DEPTH ?= 32
TEST ?= all
SEED ?= 1
BUILD := $(ROOT)/build/deskew/unit$(DEPTH)
RTL := $(addprefix $(ROOT)/rtl/,lrx_deskew.sv lrx_deskew_fifo.sv lrx_deskew_train.sv lrx_deskew_align.sv lrx_deskew_column.sv \
	lrx_clock_gate.sv) $(ROOT)/tests/netlist/lrx_clock_gate_cells.v

.PHONY: test clean

test: $(BUILD)/Vtb_deskew
	$(BUILD)/Vtb_deskew +test=$(TEST) +seed=$(SEED) | tee $(BUILD)/run.log
	grep -q '^PASS' $(BUILD)/run.log

$(BUILD)/Vtb_deskew: tb_deskew.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GDEPTH=$(DEPTH) \
	  --top-module tb_deskew --Mdir $(BUILD) -o Vtb_deskew tb_deskew.sv $(RTL)

clean:
	rm -rf $(BUILD)
