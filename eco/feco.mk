# Functional ECO on release 1.2's routed chip: the underflow toggle's own reset synchronizer (design review
# D16), then a repeater at the middle of each reset trunk over the crosstalk bound
# Release 1.2 is rebuilt as eco/eco.mk makes it; the patch starts from its final chip database.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/eco.mk

.PHONY: feco-synth chip-feco chip-feco-fill chip-feco-gds

FECO_BUILD := $(BUILD)/lrx_chip_feco
FECO_RESULTS := $(BUILD)/lrx_chip/orfs/results/ihp-sg13g2/lrx_chip/feco
FECO_ORFS := $(CHIP_ORFS) FLOW_VARIANT=feco LRX_LANE_VIEWS=$(LANE_ECO_VIEWS)
FIXED_RTL := $(sort $(wildcard $(LRX_ROOT)/rtl/*.sv))

# The fixed RTL synthesized as the chip was, with the lane after its ECO as a black box; sign-off proves the
# patched netlist against it
feco-synth: lane-eco
	$(call stage,$(FECO_BUILD)/synth.stamp,$(FIXED_RTL) $(LRX_ROOT)/tools/synth.tcl $(CHIP_SYNTH_SDC) $(LANE_ECO_BUILD)/eco.stamp,\
	  mkdir -p $(FECO_BUILD) && cd $(FECO_BUILD) && rm -rf synth && mkdir -p synth/rtl && cp $(FIXED_RTL) synth/rtl/ && \
	  SYNTH_TOP=lrx_chip SYNTH_RESULTS=$(FECO_BUILD)/synth SYNTH_LIBS="$(ECO_CHIP_LIBS)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) SYNTH_LEFS="$(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_ECO_VIEWS)/lrx_lane.lef" \
	  SYNTH_THREADS=$(THREADS) SYNTH_KEEP="-all -across" SYNTH_BLACKBOXES="lrx_lane" \
	  SYNTH_RTL="$$(ls $(FECO_BUILD)/synth/rtl/*.sv)" SYNTH_SDC="$(CHIP_SYNTH_SDC)" \
	  SYNTH_FORWARDED_OUTPUTS="dac_d* dac_frame ret_d*" \
	  $(SYNTHESIS) > synth/synth.log 2>&1)

# The patch on release 1.2's routed database, a hold repair at the fast corner in the functional and shift
# modes as in the crosstalk ECO, then fill: the start's fill outside the windows of the change and new fill in
# them, with 5 um kept clear on each side of a window's edge, over the widest spacing of the Metal1 to Metal5
# fill rules (1.2 um). The change routes on Metal2 to Metal5 and places cells on Metal1, so the TopMetal fill
# is the start's whole; new TopMetal2 fill beside the start's merged into shapes over the rule's 10 um width.
FECO_FILL_MARGIN := 5.0
FECO_FILL_LAYERS := Metal1,Metal2,Metal3,Metal4,Metal5
FECO_LEFS := $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_ECO_VIEWS)/lrx_lane.lef

chip-feco: chip-eco feco-synth
	$(call stage,$(FECO_BUILD)/eco.stamp,$(ECO_BUILD)/eco.stamp $(FECO_BUILD)/synth.stamp $(CHIP_BUILD)/scan/chains.txt \
	  $(LRX_ROOT)/eco/functional_eco.tcl $(LRX_ROOT)/eco/hold_eco.tcl,\
	  rm -rf $(FECO_RESULTS) && mkdir -p $(FECO_RESULTS) && \
	  LRX_START=$(ECO_RESULTS)/5_route.odb LRX_LIBS="$(ECO_CHIP_LIBS)" LRX_SDC=$(CHIP_SDC) \
	    LRX_LAYERS=$(CHIP_LAYERS) LRX_ADJUSTMENTS="$(CHIP_ADJUSTMENTS)" LRX_REPORT_DIR=$(FECO_BUILD) \
	    LRX_CHAINS_IN=$(CHIP_BUILD)/scan/chains.txt LRX_CHAINS_OUT=$(FECO_BUILD)/chains.txt \
	    FILL_CELLS="$(ECO_FILL_CELLS)" LRX_ECO_ODB=$(FECO_BUILD)/patch.odb \
	    $(PNR_DEF_ROUTE) $(LRX_ROOT)/eco/functional_eco.tcl > $(FECO_BUILD)/patch.log 2>&1 && \
	  grep "^eco:" $(FECO_BUILD)/patch.log && \
	  start=$(FECO_BUILD)/patch.odb && \
	  for mode in func shift; do \
	    LRX_START=$$start LRX_LIBS="$(ECO_CHIP_FAST_LIBS)" LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc \
	      LRX_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LRX_REPORT_DIR=$(FECO_BUILD) LRX_LAYERS=$(CHIP_LAYERS) \
	      LRX_ADJUSTMENTS="$(CHIP_ADJUSTMENTS)" FILL_CELLS="$(ECO_FILL_CELLS)" LRX_ECO_ODB=$(FECO_BUILD)/hold_$$mode.odb \
	      $(PNR_DEF_ROUTE) $(LRX_ROOT)/eco/hold_eco.tcl > $(FECO_BUILD)/hold_$$mode.log 2>&1 || exit 1; \
	    grep "^eco:\|^worst slack" $(FECO_BUILD)/hold_$$mode.log; \
	    start=$(FECO_BUILD)/hold_$$mode.odb; \
	  done && \
	  cp $$start $(FECO_RESULTS)/5_route.odb && cp $(CHIP_RESULTS)/5_route.sdc $(FECO_RESULTS)/5_route.sdc)

chip-feco-fill: chip-feco
	$(call stage,$(FECO_BUILD)/fill.stamp,$(FECO_BUILD)/eco.stamp $(CHIP_BUILD)/fill.json $(LRX_ROOT)/eco/fill_windows.py \
	  $(LRX_ROOT)/eco/feco_fill.tcl $(LRX_ROOT)/eco/write_def.tcl,\
	  LRX_ODB=$(FECO_RESULTS)/5_route.odb LRX_DEF=$(FECO_BUILD)/patched.def \
	    $(PNR_DEF) $(LRX_ROOT)/eco/write_def.tcl > $(FECO_BUILD)/patched_def.log 2>&1 && \
	  python3 $(LRX_ROOT)/eco/fill_windows.py --start $(ECO_BUILD)/final.def --patched $(FECO_BUILD)/patched.def \
	    $(addprefix --lef ,$(FECO_LEFS)) --margin $(FECO_FILL_MARGIN) --layers $(FECO_FILL_LAYERS) \
	    --rules $(CHIP_BUILD)/fill.json --window-rules $(FECO_BUILD)/fill_window_rules.json \
	    --windows $(FECO_BUILD)/fill_windows.txt --fills $(FECO_BUILD)/start_fill.txt && \
	  LRX_ODB=$(FECO_RESULTS)/5_route.odb LRX_FILLS=$(FECO_BUILD)/start_fill.txt LRX_WINDOWS=$(FECO_BUILD)/fill_windows.txt \
	    LRX_FILL_MARGIN=$(FECO_FILL_MARGIN) FILL_CONFIG=$(FECO_BUILD)/fill_window_rules.json \
	    LRX_FILL_ODB=$(FECO_RESULTS)/6_1_fill.odb \
	    $(PNR_DEF) $(LRX_ROOT)/eco/feco_fill.tcl > $(FECO_BUILD)/fill.log 2>&1 && \
	  grep "^feco_fill:" $(FECO_BUILD)/fill.log && \
	  $(FECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  cp $(FECO_RESULTS)/6_final.def $(FECO_BUILD)/final.def)

# GDS as for release 1.2: the layouts merged, Activ and GatPoly fill where no cell lies, then the kit's metal fill
chip-feco-gds: chip-feco-fill chip-eco-gds
	$(call stage,$(FECO_BUILD)/gds.stamp,$(FECO_BUILD)/fill.stamp $(ECO_BUILD)/gds.stamp $(CHIP_HOOKS)/fill_feol.py,\
	  $(FECO_ORFS) do-gds && \
	  $(PYTHON_EXE) $(CHIP_HOOKS)/fill_feol.py $(FECO_RESULTS)/6_final.gds $(FECO_BUILD)/feol_fill.gds && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(FECO_BUILD)/final.gds -rd no_activ \
	    $(FECO_BUILD)/feol_fill.gds > $(FECO_BUILD)/metal_fill.log 2>&1)

# Crosstalk of the chip after the functional ECO, on its routed database before fill; the lane is the one after
# its own ECO
.PHONY: crosstalk-chip-feco crosstalk-feco feco-own-checks feco-scan-sim feco-reset-report feco-results feco-bus-plan

crosstalk-chip-feco: chip-feco-fill
	$(call crosstalk_measure,$(FECO_RESULTS)/5_route.odb,lrx_chip_feco,$(CROSSTALK_BUILD),$(ECO_CHIP_LIBS),$(ECO_CHIP_FAST_LIBS),$(CHIP_SDC))
	$(call crosstalk_verdict,lrx_chip_feco)

crosstalk-feco:
	status=0; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/feco.mk crosstalk-lane || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/feco.mk crosstalk-chip-feco || status=1; \
	exit $$status

# The project's own checks on the release layouts (the lane after its ECO and the chip after the functional
# ECO), read from sign-off's netlists and parasitics of lrx_lane-eco and lrx_chip-feco, into build/own_checks_feco
FECO_SIGNOFF := $(BUILD)/signoff/lrx_chip-feco
FECO_OWN_BUILD := $(BUILD)/own_checks_feco
FECO_OWN = $(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk OWN_DATA=final OWN_BUILD=$(FECO_OWN_BUILD) \
  OWN_LANE_NETLIST=$(LANE_ECO_SIGNOFF)/layout/final.v OWN_LANE_SPEF=$(LANE_ECO_SIGNOFF)/parasitics/{corner}.spef \
  OWN_CHIP_NETLIST=$(FECO_SIGNOFF)/layout/final.v OWN_CHIP_SPEF=$(FECO_SIGNOFF)/parasitics/{corner}.spef

feco-own-checks:
	status=0; \
	for check in own-flat-timing own-reset-x own-latency own-port-clocks own-clock-tree; do \
	  $(FECO_OWN) $$check || status=1; \
	done; \
	python3 $(LRX_ROOT)/flow/ir_drop_sum.py --chip $(FECO_SIGNOFF)/report.json \
	  --lane $(LANE_ECO_SIGNOFF)/report.json --out $(FECO_OWN_BUILD)/ir_drop || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/feco.mk feco-scan-sim || status=1; \
	python3 $(LRX_ROOT)/flow/check_bond_list.py --layout $(FECO_BUILD)/final.def --lef $(IO_LEF) || status=1; \
	python3 $(LRX_ROOT)/flow/check_signal_layers.py --def $(FECO_BUILD)/final.def || status=1; \
	for level in lrx_lane_eco:$(LANE_BUILD) lrx_chip_feco:$(CHIP_BUILD); do \
	  python3 $(LRX_ROOT)/flow/utilization.py --def $(BUILD)/$${level%%:*}/final.def \
	    $(addprefix --lef ,$(STDCELL_LEF) $(CHIP_LEFS)) \
	    --core "$$(sed -n 's/^export CORE_AREA = //p' $${level#*:}/floorplan/floorplan.mk)" || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/feco.mk feco-reset-report || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/feco.mk crosstalk-feco || status=1; \
	exit $$status

# Scan shift through every chain of both levels, the chip's chains with the synchronizer's two flops
feco-scan-sim:
	rm -rf $(FECO_OWN_BUILD)/scan_sim && mkdir -p $(FECO_OWN_BUILD)/scan_sim
	LRX_ODB=$(LANE_ECO_RESULTS)/6_final.odb LRX_NETLIST=$(FECO_OWN_BUILD)/scan_sim/lrx_lane.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(FECO_OWN_BUILD)/scan_sim/export_lane.log 2>&1
	LRX_ODB=$(FECO_RESULTS)/6_final.odb LRX_NETLIST=$(FECO_OWN_BUILD)/scan_sim/lrx_chip.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(FECO_OWN_BUILD)/scan_sim/export_chip.log 2>&1
	python3 $(SCAN_SIM) --build $(FECO_OWN_BUILD)/scan_sim --threads $(THREADS) \
	  --lane $(FECO_OWN_BUILD)/scan_sim/lrx_lane.v --lane-chains $(LANE_BUILD)/scan/chains.txt \
	  --chip $(FECO_OWN_BUILD)/scan_sim/lrx_chip.v --chip-chains $(FECO_BUILD)/chains.txt \
	  --lib $(STDCELL_SLOW) --lib $(IO_SLOW) --lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Reset trees of the chip after the functional ECO, one session a corner, the new clear among them
feco-reset-report:
	test -f $(FECO_RESULTS)/6_final.odb
	for corner in slow fast; do \
	  libs="$(ECO_CHIP_LIBS)"; [ $$corner = fast ] && libs="$(ECO_CHIP_FAST_LIBS)"; \
	  LRX_ODB=$(FECO_RESULTS)/6_final.odb LRX_LIBS="$$libs" LRX_SDC=$(CHIP_SDC) LRX_PARASITICS=extract \
	    LRX_CORNER=$$corner LRX_REPORT=$(FECO_BUILD)/reset_trees.$$corner.txt \
	    $(PNR_DEF) $(CHIP_HOOKS)/reset_report.tcl > $(FECO_BUILD)/reset_trees.$$corner.log 2>&1 || exit 1; \
	  cat $(FECO_BUILD)/reset_trees.$$corner.txt; \
	done

# Results tables and bus plan of the release layouts, for the run named by SIGNOFF_RUN
feco-results:
	@test -n "$(SIGNOFF_RUN)" || { echo "feco-results: give SIGNOFF_RUN, the run whose sign-off outputs are read"; exit 1; }
	python3 $(LRX_ROOT)/flow/results.py --signoff $(BUILD)/signoff --config lrx_lane=lrx_lane-eco \
	  --config lrx_chip=lrx_chip-feco --own-checks $(FECO_OWN_BUILD) --run $(SIGNOFF_RUN) \
	  --out $(LRX_ROOT)/doc/results_tables.rst

feco-bus-plan:
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk bus-plan SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  BUS_PLAN_SIGNOFF=$(FECO_SIGNOFF) CHIP_BUILD=$(FECO_BUILD)
