# Chip testbench of the reset rules (the simulator, with the kit's cell and SRAM models and the project's pad and
# clock gate models)
ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/chip
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SEEDS ?= $(shell seq 1 24)

DESIGN_FILES := $(shell python3 -c "import json; print(*json.load(open('$(ROOT)/design.json'))['files'])")
DESIGN := $(addprefix $(ROOT)/,$(DESIGN_FILES))
BENCH := $(ROOT)/tb/lrx_tb_pkg.sv $(ROOT)/tb/lrx_tb_dsp.sv tb_chip.sv
MODELS := $(ROOT)/tests/netlist/lrx_pad_cells.v $(ROOT)/tests/netlist/lrx_clock_gate_cells.v
KIT_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM := $(BUILD)/Vtb_chip

.PHONY: run accept_link_reset test_mode_power_up test_mode_reset_drops

run:
	status=0; \
	$(MAKE) --no-print-directory accept_link_reset || status=1; \
	$(MAKE) --no-print-directory test_mode_power_up || status=1; \
	$(MAKE) --no-print-directory test_mode_reset_drops || status=1; \
	exit $$status

# The DSP model reads its code table from tests/cases, so the bench runs from the top of the repository
accept_link_reset test_mode_reset_drops: $(SIM)
	cd $(ROOT) && $(SIM) +test=$@ > $(BUILD)/$@.log
	grep -E "^(MISMATCH|PASS|FAIL)|^$@:" $(BUILD)/$@.log
	grep -q "^PASS tb_chip $@" $(BUILD)/$@.log

# Flops without a reset power up at random, a new set for each seed
RANDOM_START = +seed=$$seed +verilator+seed+$$seed +verilator+rand+reset+2

test_mode_power_up: $(SIM)
	status=0; \
	for seed in $(SEEDS); do \
	  (cd $(ROOT) && $(SIM) +test=$@ $(RANDOM_START)) > $(BUILD)/$@_$$seed.log; \
	  grep -E "^(MISMATCH|PASS|FAIL)" $(BUILD)/$@_$$seed.log | sed "s/^/seed $$seed: /"; \
	  grep -q "^PASS tb_chip $@" $(BUILD)/$@_$$seed.log || status=1; \
	done; \
	exit $$status

$(SIM): $(BENCH) $(DESIGN) $(MODELS)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-ZERODLY \
		--top-module tb_chip -Mdir $(BUILD) -o Vtb_chip $(BENCH) $(DESIGN) $(MODELS) $(addprefix -v ,$(KIT_MODELS)) \
		> $(BUILD)/build.log 2>&1 || { tail -40 $(BUILD)/build.log; exit 1; }
