# Electrum-LRX: top-level targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     the chip testbench on the RTL, every run"
	@echo "make unit      the unit benches of the RTL units"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   every level rebuilt to GDS, sign-off of both levels and the own checks (outside CI)"
	@echo "make handoff   the hand-off views of both levels into build/handoff"

-include model/model.mk
-include flow/flow.mk

ci:
	python3 scripts/ci.py

bench:
	signoff run signoff/lrx_chip.toml --only lock,design,bench

UNIT_BENCHES := $(wildcard tests/unit/*/Makefile)

unit:
	@test -n "$(UNIT_BENCHES)" || { echo "no unit benches found"; exit 1; }
	@for bench in $(dir $(UNIT_BENCHES)); do $(MAKE) -C $$bench || exit 1; done

# Sign-off: the lane to its routed views, the chip to its final database on them, then both sign-offs and
# the own checks.
# Every check runs, and any failing fails the target. The shift simulation reads the final netlists, whose
# stage its own stamp does not follow, so its stamp is dropped first.
SIGNOFF_FLOW = $(MAKE) --no-print-directory -f flow/flow.mk LANE_VIEW_STAGE=6_final

signoff:
	$(MAKE) --no-print-directory -f flow/flow.mk LANE_VIEW_STAGE=6_final lane-handoff
	$(MAKE) --no-print-directory -f flow/flow.mk LANE_VIEW_STAGE=6_final chip-gds
	status=0; \
	test -f $(CHIP_BUILD)/final.gds || { echo "signoff: the chip flow wrote no build/lrx_chip/final.gds"; status=1; }; \
	signoff run signoff/lrx_lane.toml || status=1; \
	signoff run signoff/lrx_chip.toml || status=1; \
	$(SIGNOFF_FLOW) own-checks || status=1; \
	rm -f $(SCAN_SIM_BUILD)/scan_sim.stamp; \
	$(SIGNOFF_FLOW) scan-sim SCAN_SIM_STAGE=6_final || status=1; \
	python3 flow/check_bond_list.py --layout $(CHIP_BUILD)/final.def --lef $(IO_LEF) || status=1; \
	python3 flow/check_signal_layers.py --def $(CHIP_BUILD)/final.def || status=1; \
	exit $$status

# Hand-off views of each level, copied from the flow's results: GDS, abstract, Liberty and SPEF for each
# corner (the SPEF as sign-off extracted it), the final netlist and the constraints of each mode. A missing
# file is named and fails the target.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# $(call handoff_files,LEVEL,BUILD,RESULTS,GDS): source=name pairs of one level
handoff_files = $(4)=$(1).gds $(2)/views/$(1).lef=$(1).lef $(3)/6_final.v=$(1).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/views/$(1)_$(corner).lib=$(1)_$(corner).lib) \
  $(foreach corner,$(SIGNOFF_CORNERS),$(CURDIR)/build/signoff/$(1)/parasitics/$(corner).spef=$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(CURDIR)/constraints/$(1)_$(mode).sdc=$(1)_$(mode).sdc)

# The chip is the die itself: its GDS, netlist, sign-off's extracted parasitics per corner and constraints
chip_handoff_files = $(CHIP_BUILD)/final.gds=lrx_chip.gds $(CHIP_RESULTS)/6_final.v=lrx_chip.v \
  $(foreach corner,$(SIGNOFF_CORNERS),$(CURDIR)/build/signoff/lrx_chip/parasitics/$(corner).spef=lrx_chip_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(CURDIR)/constraints/lrx_chip_$(mode).sdc=lrx_chip_$(mode).sdc)

handoff:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lrx_lane $(HANDOFF)/lrx_chip && status=0; \
	for entry in $(addprefix lrx_lane:,$(call handoff_files,lrx_lane,$(LANE_BUILD),$(LANE_RESULTS),$(LANE_BUILD)/views/lrx_lane.gds)) \
	    $(addprefix lrx_chip:,$(chip_handoff_files)); do \
	  level=$${entry%%:*}; pair=$${entry#*:}; source=$${pair%%=*}; \
	  if [ -f "$$source" ]; then \
	    cp "$$source" $(HANDOFF)/$$level/$${pair#*=}; \
	  else \
	    echo "handoff: $$level has no $${source#$(CURDIR)/}"; status=1; \
	  fi; \
	done; \
	ls -l $(HANDOFF)/lrx_lane $(HANDOFF)/lrx_chip; \
	if [ $$status -ne 0 ]; then echo "handoff: incomplete, the files named above are missing"; fi; \
	exit $$status

.PHONY: help ci bench unit signoff handoff
