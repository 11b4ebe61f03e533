# Release 2.1: the sample format select (CONTROL bit 3), built into release 2.0's routed chip by a metal-only
# ECO on its spare cells. rtl/ and tb/ stay release 2.0's; the change is a patch for each, applied here to
# copies in build/meco_src, whose design description names the copies.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/flow.mk)

.PHONY: meco-sources

MECO_SRC := $(BUILD)/meco_src
MECO_RTL_PATCH := $(LRX_ROOT)/eco/offset_binary_rtl.patch
MECO_TB_PATCH := $(LRX_ROOT)/eco/offset_binary_tb.patch
MECO_PATCHES := $(MECO_RTL_PATCH) $(wildcard $(MECO_TB_PATCH))

# The copies of rtl/ and tb/ with the patches applied, and the design description that names them
# (design.json with each RTL and bench file moved into build/meco_src). A patch that does not apply cleanly
# fails the target.
meco-sources:
	@rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	@cp -r $(LRX_ROOT)/rtl $(LRX_ROOT)/tb $(MECO_SRC)/
	@for patch in $(MECO_PATCHES); do \
	  patch --quiet --forward --directory=$(MECO_SRC) --strip=1 --no-backup-if-mismatch < $$patch || \
	    { echo "meco-sources: $${patch#$(LRX_ROOT)/} does not apply to rtl/ and tb/"; exit 1; }; \
	done
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["files"] = ["build/meco_src/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["build/meco_src/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(LRX_ROOT)/design.json $(MECO_SRC)/lrx_chip_meco.json
	@echo "meco-sources: $(notdir $(MECO_PATCHES)) applied to copies of rtl/ and tb/ in build/meco_src"

# The patched RTL synthesized as the chip was, with release 2.0's lane as a black box; sign-off proves the
# ECO's netlist against it
.PHONY: meco-synth chip-meco chip-meco-final chip-meco-gds

MECO_BUILD := $(BUILD)/lrx_chip_meco
MECO_RESULTS := $(BUILD)/lrx_chip/orfs/results/ihp-sg13g2/lrx_chip/meco
MECO_ORFS := $(CHIP_ORFS) FLOW_VARIANT=meco

meco-synth: meco-sources
	$(call stage,$(MECO_BUILD)/synth.stamp,$(RTL) $(MECO_RTL_PATCH) $(LRX_ROOT)/tools/synth.tcl $(CHIP_SYNTH_SDC) \
	  $(LANE_BUILD)/views.stamp,\
	  mkdir -p $(MECO_BUILD) && cd $(MECO_BUILD) && rm -rf synth && mkdir -p synth/rtl && \
	  cp $(MECO_SRC)/rtl/*.sv synth/rtl/ && \
	  SYNTH_TOP=lrx_chip SYNTH_RESULTS=$(MECO_BUILD)/synth SYNTH_LIBS="$(CHIP_LIBS)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) SYNTH_LEFS="$(CHIP_LEFS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_KEEP="-all -across" SYNTH_BLACKBOXES="lrx_lane" SYNTH_RTL="$$(ls $(MECO_BUILD)/synth/rtl/*.sv)" \
	  SYNTH_SDC="$(CHIP_SYNTH_SDC)" SYNTH_FORWARDED_OUTPUTS="dac_d* dac_frame ret_d*" \
	  $(SYNTHESIS) > synth/synth.log 2>&1)

# The ECO on release 2.0's routed chip before metal fill, routed with the chip's layers and capacities; then
# the chip's metal fill, final reports and DEF as release 2.0 has them
MECO_LAYERS := Metal2-Metal5
MECO_CLOCK_LAYERS := Metal4-Metal5
MECO_ADJUSTMENTS := Metal2 0.0 Metal3 0.05 Metal4 0.0 Metal5 0.05

chip-meco: meco-synth
	$(call stage,$(MECO_BUILD)/eco.stamp,$(CHIP_BUILD)/route.stamp $(MECO_BUILD)/synth.stamp $(LRX_ROOT)/eco/metal_eco.tcl \
	  $(LRX_ROOT)/eco/update_chains.py $(CHIP_BUILD)/scan/chains.txt,\
	  rm -rf $(MECO_RESULTS) && mkdir -p $(MECO_RESULTS) && \
	  LRX_START=$(CHIP_RESULTS)/5_route.odb LRX_LAYERS=$(MECO_LAYERS) LRX_CLOCK_LAYERS=$(MECO_CLOCK_LAYERS) \
	    LRX_ADJUSTMENTS="$(MECO_ADJUSTMENTS)" LRX_REPORT_DIR=$(MECO_BUILD) LRX_ECO_ODB=$(MECO_BUILD)/eco.odb \
	    $(PNR_EXE) -exit -no_init -threads $(ROUTE_THREADS) $(LRX_ROOT)/eco/metal_eco.tcl > $(MECO_BUILD)/eco.log 2>&1 && \
	  grep "^eco:" $(MECO_BUILD)/eco.log && \
	  python3 $(LRX_ROOT)/eco/update_chains.py --chains $(CHIP_BUILD)/scan/chains.txt \
	    --edits $(MECO_BUILD)/chain_edits.txt --out $(MECO_BUILD)/chains.txt && \
	  cp $(MECO_BUILD)/eco.odb $(MECO_RESULTS)/5_route.odb && cp $(CHIP_RESULTS)/5_route.sdc $(MECO_RESULTS)/5_route.sdc)

chip-meco-final: chip-meco
	$(call stage,$(MECO_BUILD)/final.stamp,$(MECO_BUILD)/eco.stamp $(CHIP_BUILD)/final.stamp $(MECO_TIMING_SCRIPTS),\
	  $(MECO_ORFS) FILL_CONFIG=$(CHIP_BUILD)/fill.json do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  cp $(MECO_RESULTS)/6_final.def $(MECO_BUILD)/final.def && \
	  $(call meco_timing,$(MECO_RESULTS)/6_final.spef,$(MECO_BUILD)/timing))

# The ECO's timing in each mode at both corners on the flow's extraction of its own routed database, read as
# release 2.0's final report reads it (without the port nets, at each corner's capacitance). It fails on any
# driven and loaded net that the extraction lacks, so that no new wire is timed as ideal.
MECO_TIMING_SCRIPTS := $(LRX_ROOT)/eco/meco_timing.tcl $(LRX_ROOT)/eco/check_parasitics.py \
  $(CHIP_HOOKS)/spef_without_ports.py
MECO_NEW_FLOPS := lrx_spare00_flop0 lrx_spare00_flop1 lrx_spare05_flop0 lrx_spare05_flop1

# $(call meco_timing,SPEF,FOLDER)
meco_timing = \
  mkdir -p $(2) && rm -f $(2)/timing.txt && \
  for corner in slow fast; do \
    scale=$(CHIP_REPORT_CAPACITANCE_slow); [ $$corner = fast ] && scale=$(CHIP_REPORT_CAPACITANCE_fast); \
    python3 $(CHIP_HOOKS)/spef_without_ports.py $(1) $(2)/$$corner.spef --capacitance-scale $$scale || exit 1; \
  done && \
  for mode in func shift; do for corner in slow fast; do \
    libs="$(CHIP_LIBS)"; [ $$corner = fast ] && libs="$(CHIP_FAST_LIBS)"; \
    LRX_ODB=$(MECO_RESULTS)/6_final.odb LRX_LIBS="$$libs" LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc \
    LRX_SPEF=$(2)/$$corner.spef LRX_MODE=$$mode LRX_CORNER=$$corner LRX_NETS=$(2)/nets.txt \
    LRX_NEW_FLOPS="$(MECO_NEW_FLOPS)" LRX_REPORT=$(2)/$$mode.$$corner.txt \
    $(PNR_DEF) $(LRX_ROOT)/eco/meco_timing.tcl > $(2)/$$mode.$$corner.log 2>&1 || \
      { grep "^meco_timing:" $(2)/$$mode.$$corner.log; exit 1; }; \
    cat $(2)/$$mode.$$corner.txt >> $(2)/timing.txt; \
  done; done && \
  python3 $(LRX_ROOT)/eco/check_parasitics.py --nets $(2)/nets.txt --spef $(1) --new $(MECO_BUILD)/changed_nets.txt && \
  cat $(2)/timing.txt

# The parasitics check on a copy of the extraction without one new wire's section, which must fail
.PHONY: meco-parasitics-probe
MECO_PROBE_NET := lrx_meco_offset_binary_1

meco-parasitics-probe:
	mkdir -p $(MECO_BUILD)/probe
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  index = [l.split()[0] for l in text.split("*D_NET")[0].splitlines() if l.endswith(" " + sys.argv[2])]; \
	  key = index[0] if index else sys.argv[2]; \
	  parts = re.split(r"(?=\*D_NET )", text); \
	  kept = [p for p in parts if not p.startswith("*D_NET " + key + " ")]; \
	  assert len(kept) == len(parts) - 1, "no section for " + sys.argv[2]; \
	  open(sys.argv[3], "w").write("".join(kept))' \
	  $(MECO_RESULTS)/6_final.spef $(MECO_PROBE_NET) $(MECO_BUILD)/probe/without_net.spef
	if $(call meco_timing,$(MECO_BUILD)/probe/without_net.spef,$(MECO_BUILD)/probe); then \
	  echo "meco-parasitics-probe: the timing stage passed without $(MECO_PROBE_NET)'s parasitics"; exit 1; \
	else \
	  echo "meco-parasitics-probe: the timing stage fails without $(MECO_PROBE_NET)'s parasitics, as it must"; \
	fi

# GDS as release 2.0's: its seal ring, the layouts merged, Activ and GatPoly fill where no cell lies, then
# the kit's metal fill
chip-meco-gds: chip-meco-final
	$(call stage,$(MECO_BUILD)/gds.stamp,$(MECO_BUILD)/final.stamp $(CHIP_BUILD)/gds.stamp $(CHIP_HOOKS)/fill_feol.py,\
	  mkdir -p $(MECO_BUILD)/gds && \
	  $(MECO_ORFS) do-gds && \
	  $(PYTHON_EXE) $(CHIP_HOOKS)/fill_feol.py $(MECO_RESULTS)/6_final.gds $(MECO_BUILD)/gds/feol_fill.gds && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(MECO_BUILD)/final.gds -rd no_activ \
	    $(MECO_BUILD)/gds/feol_fill.gds > $(MECO_BUILD)/gds/metal_fill.log 2>&1)

# The project's own checks on the ECO chip after its sign-off, the lane being release 2.0's: the release
# checks read the ECO's database, chains and sign-off folder, and write beside release 2.0's results
.PHONY: meco-checks
MECO_SIGNOFF := $(BUILD)/signoff/lrx_chip-meco

meco-checks:
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk release-checks \
	  FINAL_CHIP_RESULTS=$(MECO_RESULTS) FINAL_CHIP_BUILD=$(MECO_BUILD) FINAL_CHIP_CHAINS=$(MECO_BUILD)/chains.txt \
	  CHIP_SIGNOFF=$(MECO_SIGNOFF) OWN_BUILD=$(BUILD)/own_checks_meco TREE_SLEW_BUILD=$(BUILD)/tree_slew_meco \
	  DATA_SLEW_BUILD=$(BUILD)/data_slew_meco CROSSTALK_BUILD=$(BUILD)/crosstalk_meco

# Results tables and bus plan of release 2.1 (the ECO chip and release 2.0's lane), for the run named by
# SIGNOFF_RUN
.PHONY: meco-results meco-bus-plan

meco-results:
	@test -n "$(SIGNOFF_RUN)" || { echo "meco-results: give SIGNOFF_RUN, the run whose sign-off outputs are read"; exit 1; }
	python3 $(LRX_ROOT)/flow/results.py --signoff $(BUILD)/signoff --config lrx_chip=lrx_chip-meco \
	  --own-checks $(BUILD)/own_checks_meco --run $(SIGNOFF_RUN) --out $(LRX_ROOT)/doc/results_tables.rst

meco-bus-plan:
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk bus-plan SIGNOFF_RUN=$(SIGNOFF_RUN) \
	  BUS_PLAN_SIGNOFF=$(MECO_SIGNOFF) CHIP_BUILD=$(MECO_BUILD)
