# Crosstalk ECO on the routed release 1.1 lane and chip, and the crosstalk reports
# Release 1.1's flow builds both levels as they stand; the ECO starts from their routed databases.

# The ECO is made on the routed lane views only
LANE_VIEW_STAGE = 6_final

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/flow.mk)

.PHONY: lane-eco chip-eco chip-eco-gds crosstalk crosstalk-lane crosstalk-chip crosstalk-lane-1.1 crosstalk-chip-1.1

LANE_ECO_BUILD := $(BUILD)/lrx_lane_eco
LANE_ECO_RESULTS := $(BUILD)/lrx_lane/orfs/results/ihp-sg13g2/lrx_lane/eco
LANE_ECO_VIEWS := $(LANE_ECO_BUILD)/views
ECO_BUILD := $(BUILD)/lrx_chip_eco
ECO_RESULTS := $(BUILD)/lrx_chip/orfs/results/ihp-sg13g2/lrx_chip/eco
ECO_CHIP_LIBS := $(filter-out %/lrx_lane_slow.lib,$(CHIP_LIBS)) $(LANE_ECO_VIEWS)/lrx_lane_slow.lib
ECO_CHIP_FAST_LIBS := $(filter-out %/lrx_lane_fast.lib,$(CHIP_FAST_LIBS)) $(LANE_ECO_VIEWS)/lrx_lane_fast.lib
ECO_ORFS := $(CHIP_ORFS) FLOW_VARIANT=eco LRX_LANE_VIEWS=$(LANE_ECO_VIEWS)
LANE_ECO_ORFS := $(LANE_ORFS) FLOW_VARIANT=eco

# Crosstalk bound, as a share of the supply (specification, "Crosstalk bound"). The ECO aims at two thirds
# of it, on the same extraction as the report.
CROSSTALK_BOUND := 0.3
ECO_TARGET_BOUND := 0.2
ECO_ROUNDS := 5
ECO_THREADS ?= 6
PNR_DEF_ROUTE = $(PNR_EXE) -exit -no_init -threads $(ECO_THREADS)
ECO_FILL_CELLS := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# $(call crosstalk_measure,ODB,TAG,DIR,SLOW_LIBS,FAST_LIBS,SDC): the flow's extraction of a routed database
# before its metal fill, which the extraction would take as grounded shields, and the crosstalk report at
# both corners into DIR; the nets over the ECO's aim go to TAG.targets. It fails where a report ends on
# anything but its verdict.
crosstalk_measure = \
  mkdir -p $(3) && \
  LRX_ODB=$(1) LRX_SPEF=$(3)/$(2).spef $(PNR_DEF_ROUTE) $(LRX_ROOT)/tools/extract_couplings.tcl \
    > $(3)/$(2).extract.log 2>&1 && \
  for corner in slow fast; do \
    libs="$(4)"; [ $$corner = fast ] && libs="$(5)"; \
    LRX_ODB=$(1) LRX_LIBS="$$libs $(LRX_ROOT)/views/bondpad_70x70.lib" LRX_SDC=$(6) \
      LRX_SPEF=$(3)/$(2).spef LRX_PORT_DRIVER=sg13g2_buf_4/X \
      LRX_VICTIMS=$(3)/$(2).$$corner.victims.tsv LRX_EDGES=$(3)/$(2).$$corner.edges.tsv \
      $(PNR_DEF) $(LRX_ROOT)/flow/crosstalk_nets.tcl > $(3)/$(2).$$corner.log 2>&1 & \
  done; wait && \
  for corner in slow fast; do \
    python3 $(LRX_ROOT)/flow/crosstalk_report.py --spef $(3)/$(2).spef --bound $(CROSSTALK_BOUND) \
      --victims $(3)/$(2).$$corner.victims.tsv --edges $(3)/$(2).$$corner.edges.tsv \
      --tag "$(2) $$corner" --report $(3)/$(2).$$corner.txt \
      --targets $(3)/$(2).$$corner.targets --target-bound $(ECO_TARGET_BOUND) \
      > $(3)/$(2).$$corner.out; \
    tail -1 $(3)/$(2).$$corner.out; \
    grep -q "^crosstalk: \(PASS\|FAIL, .* nets over\)" $(3)/$(2).$$corner.out || exit 1; \
  done && \
  cat $(3)/$(2).slow.targets $(3)/$(2).fast.targets > $(3)/$(2).targets

# $(call eco_rounds,START,DIR,SLOW_LIBS,FAST_LIBS,SDC,LAYERS,ADJUSTMENTS,TREES,OUT): the ECO in rounds; each
# sizes the targets' drivers, spaces their wires and routes them again (the first also builds the pad
# trees), then measures, until no net is over the aim or the rounds are spent
eco_rounds = \
  rm -rf $(2) && mkdir -p $(2) && \
  start=$(1) && \
  $(call crosstalk_measure,$$start,round0,$(2),$(3),$(4),$(5)) && \
  for round in $$(seq 1 $(ECO_ROUNDS)); do \
    previous=round$$((round - 1)); \
    if [ ! -s $(2)/$$previous.targets ]; then break; fi; \
    LRX_START=$$start LRX_LIBS="$(3)" LRX_SDC=$(5) LRX_TARGETS=$(2)/$$previous.targets \
      LRX_ROUND=$$round LRX_BOUND=$(CROSSTALK_BOUND) LRX_REPORT_DIR=$(2) LRX_LAYERS="$(strip $(6))" \
      LRX_ADJUSTMENTS="$(strip $(7))" LRX_TREES="$(strip $(8))" LRX_ECO_ODB=$(2)/round$$round.odb FILL_CELLS="$(ECO_FILL_CELLS)" \
      $(PNR_DEF_ROUTE) $(LRX_ROOT)/eco/crosstalk_eco.tcl > $(2)/round$$round.log 2>&1 || exit 1; \
    grep "^eco:" $(2)/round$$round.log; \
    start=$(2)/round$$round.odb; \
    $(call crosstalk_measure,$$start,round$$round,$(2),$(3),$(4),$(5)) || exit 1; \
  done && \
  cp $$start $(strip $(9))

ECO_SCRIPTS := $(LRX_ROOT)/eco/crosstalk_eco.tcl $(LRX_ROOT)/eco/hold_eco.tcl $(LRX_ROOT)/eco/eco.mk $(LRX_ROOT)/flow/crosstalk_nets.tcl \
  $(LRX_ROOT)/flow/crosstalk_report.py $(LRX_ROOT)/tools/extract_couplings.tcl

# Lane: rounds on its routed database, then its final database, GDS and views as in the main flow
lane-eco: lane-final
	$(call stage,$(LANE_ECO_BUILD)/eco.stamp,$(LANE_BUILD)/final.stamp $(ECO_SCRIPTS) $(LRX_ROOT)/flow/write_views.tcl,\
	  mkdir -p $(LANE_ECO_RESULTS) && \
	  $(call eco_rounds,$(LANE_RESULTS)/5_route.odb,$(LANE_ECO_BUILD)/rounds,$(STDCELL_SLOW),$(STDCELL_FAST),$(LANE_SDC),\
	    Metal2-Metal4,Metal2 0.05 Metal3 0.05 Metal4 0.05,,$(LANE_ECO_RESULTS)/5_route.odb) && \
	  cp $(LANE_RESULTS)/5_route.sdc $(LANE_ECO_RESULTS)/5_route.sdc && \
	  $(LANE_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  cp $(LANE_ECO_RESULTS)/6_final.def $(LANE_ECO_BUILD)/final.def && \
	  cp $(LANE_ECO_RESULTS)/6_final.gds $(LANE_ECO_BUILD)/final.gds && \
	  mkdir -p $(LANE_ECO_VIEWS) && \
	  for view in $(LANE_VIEW_LIBS); do \
	    corner=$${view%%:*}; \
	    LRX_ODB=$(LANE_ECO_RESULTS)/6_final.odb LRX_LIBS=$${view#*:} LRX_SDC=$(LANE_SDC) \
	    LRX_VIEW_NAME=lrx_lane_$$corner LRX_VIEW_LIB=$(LANE_ECO_VIEWS)/lrx_lane_$$corner.lib \
	    LRX_VIEW_LEF=$(LANE_ECO_VIEWS)/lrx_lane.lef LRX_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_views.tcl > $(LANE_ECO_VIEWS)/$$corner.log 2>&1 || exit 1; \
	  done && \
	  cp $(LANE_ECO_BUILD)/final.gds $(LANE_ECO_VIEWS)/lrx_lane.gds)

# Chip: rounds on 1.1's routed database with the rst_n, scan_en and test_mode trees rebuilt, a hold repair at
# the fast corner in the functional and shift modes back to release 1.1's worst hold (+0.136 ns at sign-off)
# with room for the flow's extraction, then fill, the final database and the GDS as in the main flow, with the lane after its ECO
CHIP_LAYERS := Metal2-Metal5
CHIP_ADJUSTMENTS := Metal2 0.0 Metal3 0.05 Metal4 0.0 Metal5 0.05
ECO_HOLD_MARGIN := 0.16

chip-eco: chip-final lane-eco
	$(call stage,$(ECO_BUILD)/eco.stamp,$(CHIP_BUILD)/final.stamp $(LANE_ECO_BUILD)/eco.stamp $(ECO_SCRIPTS),\
	  mkdir -p $(ECO_RESULTS) && \
	  $(call eco_rounds,$(CHIP_RESULTS)/5_route.odb,$(ECO_BUILD)/rounds,$(ECO_CHIP_LIBS),$(ECO_CHIP_FAST_LIBS),$(CHIP_SDC),\
	    $(CHIP_LAYERS),$(CHIP_ADJUSTMENTS),rst_n scan_en test_mode,$(ECO_BUILD)/rounds/final.odb) && \
	  start=$(ECO_BUILD)/rounds/final.odb && \
	  for mode in func shift; do \
	    LRX_START=$$start LRX_LIBS="$(ECO_CHIP_FAST_LIBS)" LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc \
	      LRX_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LRX_REPORT_DIR=$(ECO_BUILD) LRX_LAYERS=$(CHIP_LAYERS) \
	      LRX_ADJUSTMENTS="$(CHIP_ADJUSTMENTS)" FILL_CELLS="$(ECO_FILL_CELLS)" LRX_ECO_ODB=$(ECO_BUILD)/hold_$$mode.odb \
	      $(PNR_DEF_ROUTE) $(LRX_ROOT)/eco/hold_eco.tcl > $(ECO_BUILD)/hold_$$mode.log 2>&1 || exit 1; \
	    grep "^eco:\|^worst slack" $(ECO_BUILD)/hold_$$mode.log; \
	    start=$(ECO_BUILD)/hold_$$mode.odb; \
	  done && \
	  cp $$start $(ECO_RESULTS)/5_route.odb && \
	  cp $(CHIP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && \
	  $(ECO_ORFS) FILL_CONFIG=$(CHIP_BUILD)/fill.json do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final.def)

chip-eco-gds: chip-eco chip-gds
	$(call stage,$(ECO_BUILD)/gds.stamp,$(ECO_BUILD)/eco.stamp $(CHIP_BUILD)/gds.stamp $(CHIP_HOOKS)/fill_feol.py,\
	  $(ECO_ORFS) do-gds && \
	  $(PYTHON_EXE) $(CHIP_HOOKS)/fill_feol.py $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/feol_fill.gds && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(ECO_BUILD)/final.gds -rd no_activ \
	    $(ECO_BUILD)/feol_fill.gds > $(ECO_BUILD)/metal_fill.log 2>&1)

# Crosstalk reports of the routed levels; a check passes only where both corners do
CROSSTALK_BUILD := $(BUILD)/crosstalk
crosstalk_verdict = \
  grep -q "^crosstalk: PASS" $(CROSSTALK_BUILD)/$(1).slow.out && grep -q "^crosstalk: PASS" $(CROSSTALK_BUILD)/$(1).fast.out

crosstalk-lane-1.1: lane-final
	$(call crosstalk_measure,$(LANE_RESULTS)/5_route.odb,lrx_lane_1.1,$(CROSSTALK_BUILD),$(STDCELL_SLOW),$(STDCELL_FAST),$(LANE_SDC))
	$(call crosstalk_verdict,lrx_lane_1.1)

crosstalk-chip-1.1: chip-final
	$(call crosstalk_measure,$(CHIP_RESULTS)/5_route.odb,lrx_chip_1.1,$(CROSSTALK_BUILD),$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(CHIP_SDC))
	$(call crosstalk_verdict,lrx_chip_1.1)

crosstalk-lane: lane-eco
	$(call crosstalk_measure,$(LANE_ECO_RESULTS)/5_route.odb,lrx_lane,$(CROSSTALK_BUILD),$(STDCELL_SLOW),$(STDCELL_FAST),$(LANE_SDC))
	$(call crosstalk_verdict,lrx_lane)

crosstalk-chip: chip-eco
	$(call crosstalk_measure,$(ECO_RESULTS)/5_route.odb,lrx_chip,$(CROSSTALK_BUILD),$(ECO_CHIP_LIBS),$(ECO_CHIP_FAST_LIBS),$(CHIP_SDC))
	$(call crosstalk_verdict,lrx_chip)

# The own check of make signoff: both levels after the ECO
crosstalk:
	status=0; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/eco.mk crosstalk-lane || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/eco.mk crosstalk-chip || status=1; \
	exit $$status

# The project's own checks on the release layouts (both levels after the ECO), read from sign-off's netlists
# and parasitics of lrx_lane-eco and lrx_chip-eco, into build/own_checks_eco
LANE_ECO_SIGNOFF := $(BUILD)/signoff/lrx_lane-eco
ECO_SIGNOFF := $(BUILD)/signoff/lrx_chip-eco
ECO_OWN_BUILD := $(BUILD)/own_checks_eco
ECO_OWN = $(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk OWN_DATA=final OWN_BUILD=$(ECO_OWN_BUILD) \
  OWN_LANE_NETLIST=$(LANE_ECO_SIGNOFF)/layout/final.v OWN_LANE_SPEF=$(LANE_ECO_SIGNOFF)/parasitics/{corner}.spef \
  OWN_CHIP_NETLIST=$(ECO_SIGNOFF)/layout/final.v OWN_CHIP_SPEF=$(ECO_SIGNOFF)/parasitics/{corner}.spef

.PHONY: eco-own-checks eco-scan-sim
eco-own-checks:
	status=0; \
	for check in own-flat-timing own-reset-x own-latency own-port-clocks own-clock-tree; do \
	  $(ECO_OWN) $$check || status=1; \
	done; \
	python3 $(LRX_ROOT)/flow/ir_drop_sum.py --chip $(ECO_SIGNOFF)/report.json \
	  --lane $(LANE_ECO_SIGNOFF)/report.json --out $(ECO_OWN_BUILD)/ir_drop || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/eco.mk eco-scan-sim || status=1; \
	python3 $(LRX_ROOT)/flow/check_bond_list.py --layout $(ECO_BUILD)/final.def --lef $(IO_LEF) || status=1; \
	python3 $(LRX_ROOT)/flow/check_signal_layers.py --def $(ECO_BUILD)/final.def || status=1; \
	for level in lrx_lane_eco:$(LANE_BUILD) lrx_chip_eco:$(CHIP_BUILD); do \
	  python3 $(LRX_ROOT)/flow/utilization.py --def $(BUILD)/$${level%%:*}/final.def \
	    $(addprefix --lef ,$(STDCELL_LEF) $(CHIP_LEFS)) \
	    --core "$$(sed -n 's/^export CORE_AREA = //p' $${level#*:}/floorplan/floorplan.mk)" || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/eco/eco.mk crosstalk || status=1; \
	exit $$status

# Scan shift through every chain of both levels after the ECO
eco-scan-sim:
	rm -rf $(ECO_OWN_BUILD)/scan_sim && mkdir -p $(ECO_OWN_BUILD)/scan_sim
	LRX_ODB=$(LANE_ECO_RESULTS)/6_final.odb LRX_NETLIST=$(ECO_OWN_BUILD)/scan_sim/lrx_lane.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(ECO_OWN_BUILD)/scan_sim/export_lane.log 2>&1
	LRX_ODB=$(ECO_RESULTS)/6_final.odb LRX_NETLIST=$(ECO_OWN_BUILD)/scan_sim/lrx_chip.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(ECO_OWN_BUILD)/scan_sim/export_chip.log 2>&1
	python3 $(SCAN_SIM) --build $(ECO_OWN_BUILD)/scan_sim --threads $(THREADS) \
	  --lane $(ECO_OWN_BUILD)/scan_sim/lrx_lane.v --lane-chains $(LANE_BUILD)/scan/chains.txt \
	  --chip $(ECO_OWN_BUILD)/scan_sim/lrx_chip.v --chip-chains $(CHIP_BUILD)/scan/chains.txt \
	  --lib $(STDCELL_SLOW) --lib $(IO_SLOW) --lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

# Layout picture of the chip after the ECO for the run records and the README; it reads the layout as it
# stands after make signoff
.PHONY: chip-eco-picture
chip-eco-picture:
	LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_ECO_VIEWS)/lrx_lane.lef" \
	  LRX_DEF=$(ECO_BUILD)/final.def LRX_PNG=$(LRX_ROOT)/runs/lrx_chip_final.png LRX_WIDTH=420 \
	  $(PICTURE) $(LRX_ROOT)/flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1

# Results tables and bus plan of the release layouts, for the run named by SIGNOFF_RUN
.PHONY: eco-results eco-bus-plan
eco-results:
	@test -n "$(SIGNOFF_RUN)" || { echo "eco-results: give SIGNOFF_RUN, the run whose sign-off outputs are read"; exit 1; }
	python3 $(LRX_ROOT)/flow/results.py --signoff $(BUILD)/signoff --config lrx_lane=lrx_lane-eco \
	  --config lrx_chip=lrx_chip-eco --own-checks $(ECO_OWN_BUILD) --run $(SIGNOFF_RUN) \
	  --out $(LRX_ROOT)/doc/results_tables.rst

eco-bus-plan:
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk bus-plan SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  BUS_PLAN_SIGNOFF=$(ECO_SIGNOFF) CHIP_BUILD=$(ECO_BUILD)
