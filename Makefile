# Electrum-LRX: top-level targets
SHELL := /bin/bash
.DEFAULT_GOAL := help

help:
	@echo "make ci        the checks that run on every landing"
	@echo "make bench     the chip testbench on the RTL, every run"
	@echo "make unit      the unit benches of the RTL units"
	@echo "make model     the protocol models (outside CI)"
	@echo "make signoff   both levels rebuilt to GDS, sign-off of both at both grades and the own checks (outside CI)"
	@echo "make handoff   the hand-off views of both levels into build/handoff, then their check"
	@echo "make handoff-timing RUN=N   the hand-off views against flat timing at both grades, into doc/handoff_timing.inc"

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

# Sign-off: both levels rebuilt from rtl/ to GDS, closed at 150 MHz, the sign-off of both at both speed
# grades (each chip sign-off counts the lane's of its grade), then the project's own checks at both grades, the
# hand-off views with their check and their timing against flat timing (the table goes to build/handoff_timing;
# make handoff-timing RUN=N writes the documents' copy). Every check runs, and any failing fails the target.
# Earlier releases are built at their own commits (README).
FLOW_MAKE = $(MAKE) --no-print-directory -f flow/flow.mk

signoff:
	$(FLOW_MAKE) LANE_VIEW_STAGE=6_final lane-handoff
	$(FLOW_MAKE) LANE_VIEW_STAGE=6_final chip-gds
	status=0; \
	for gds in build/lrx_lane/final.gds build/lrx_chip/final.gds; do \
	  test -f $$gds || { echo "signoff: the flow wrote no $$gds"; status=1; }; \
	done; \
	for config in lrx_lane lrx_lane_150 lrx_chip lrx_chip_150; do \
	  signoff run signoff/$$config.toml || status=1; \
	done; \
	$(FLOW_MAKE) release-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory handoff-timing RUN=signoff HANDOFF_TIMING_TABLE=$(CURDIR)/build/handoff_timing/table.inc || status=1; \
	exit $$status

# Hand-off views of both levels into build/handoff, from the routed databases that make signoff leaves and
# sign-off's parasitics. The lane's abstract and GDS and the chip's GDS are the flow's. The netlists, the
# lane's timing views, the chip's die abstract, spare-cell file and timing models and the constraints of every
# mode at each corner are written here,
# each timing view in a session of its own. A missing input is named and fails the target, which ends with
# the check of every file.
HANDOFF := $(CURDIR)/build/handoff
HANDOFF_LOGS := $(CURDIR)/build/handoff_logs
HANDOFF_LEVELS := lrx_lane lrx_chip
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture

# Speed grades, whose periods flow/flow.mk gives. Each grade has functional constraints of its own
# (LEVEL_func_GRADE_CORNER.sdc), and shift and capture run at the tester's period in both. The timing views and
# models are written at the first grade and again at the others, and the target fails unless they come out the
# same, because only their constraint arcs could follow the period.
HANDOFF_GRADES := $(GRADES)
HANDOFF_SDC_MODES := $(addprefix func_,$(HANDOFF_GRADES)) $(filter-out func,$(HANDOFF_MODES))
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Sign-off's name and the Liberty files of each corner that sign-off reads, standard cells first
signoff_corner_slow := slow_1p08V_125C
signoff_corner_typ := typ_1p20V_25C
signoff_corner_fast := fast_1p32V_m40C
KIT_IO_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
handoff_libs_slow := $(STDCELL_SLOW) $(KIT_IO_LIB)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
handoff_libs_typ := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_IO_LIB)/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
handoff_libs_fast := $(STDCELL_FAST) $(KIT_IO_LIB)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
HANDOFF_KIT_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef

# $(call handoff_level_libs,LEVEL,CORNER): the views that a level's netlist needs beside the kit's
handoff_level_libs = $(if $(filter lrx_chip,$(1)),$(HANDOFF)/lrx_lane/lrx_lane_$(2).lib $(HANDOFF)/lrx_chip/bondpad_70x70.lib)

# Inputs, as source=name pairs for those that are copied
HANDOFF_LANE_VIEWS := $(CURDIR)/build/lrx_lane/views
HANDOFF_LANE_COPIES := $(HANDOFF_LANE_VIEWS)/lrx_lane.gds=lrx_lane.gds $(HANDOFF_LANE_VIEWS)/lrx_lane.lef=lrx_lane.lef \
  $(CURDIR)/build/lrx_lane/scan/chains.txt=lrx_lane_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(CURDIR)/build/signoff/lrx_lane/parasitics/$(signoff_corner_$(corner)).spef=lrx_lane_$(corner).spef)
HANDOFF_CHIP_BUILD := $(CURDIR)/build/lrx_chip
HANDOFF_CHIP_SIGNOFF := $(CURDIR)/build/signoff/lrx_chip
HANDOFF_CHIP_CHAINS := $(CURDIR)/build/lrx_chip/scan/chains.txt
HANDOFF_CHIP_COPIES := $(HANDOFF_CHIP_BUILD)/final.gds=lrx_chip.gds $(CURDIR)/views/bondpad_70x70.lib=bondpad_70x70.lib \
  $(HANDOFF_CHIP_CHAINS)=lrx_chip_scan_chains.txt \
  $(foreach corner,$(HANDOFF_CORNERS), \
    $(HANDOFF_CHIP_SIGNOFF)/parasitics/$(signoff_corner_$(corner)).spef=lrx_chip_$(corner).spef)
HANDOFF_ODB_lrx_lane := $(CURDIR)/build/lrx_lane/orfs/results/ihp-sg13g2/lrx_lane/base/6_final.odb
HANDOFF_ODB_lrx_chip := $(CURDIR)/build/lrx_chip/orfs/results/ihp-sg13g2/lrx_chip/base/6_final.odb
HANDOFF_INPUTS := $(HANDOFF_ODB_lrx_lane) $(HANDOFF_ODB_lrx_chip) \
  $(foreach pair,$(HANDOFF_LANE_COPIES) $(HANDOFF_CHIP_COPIES),$(firstword $(subst =, ,$(pair))))

# $(call handoff_lane_view,MODE,CORNER): the lane's timing view on sign-off's parasitics at that corner. The
# functional view keeps the name without a mode, and the test modes get their own, since case analysis moves
# the lane data pins from lane_clk to core_clk there.
handoff_lane_view_name = lrx_lane$(if $(filter-out func,$(1)),_$(1))_$(2)
handoff_lane_view = echo "handoff: $(call handoff_lane_view_name,$(1),$(2)).lib" && \
  $(foreach grade,$(if $(filter func,$(1)),$(HANDOFF_GRADES),$(firstword $(HANDOFF_GRADES))), \
  LRX_CORE_PERIOD=$(grade_period_$(grade)) LRX_ODB=$(HANDOFF_ODB_lrx_lane) LRX_LIBS="$(firstword $(handoff_libs_$(2)))" \
  LRX_SDC=$(CURDIR)/constraints/lrx_lane_$(1).sdc LRX_SPEF=$(HANDOFF)/lrx_lane/lrx_lane_$(2).spef \
  LRX_VIEW_NAME=$(call handoff_lane_view_name,$(1),$(2)) \
  LRX_VIEW_LIB=$(call handoff_grade_file,$(grade),$(HANDOFF)/lrx_lane/$(call handoff_lane_view_name,$(1),$(2)).lib) \
  $(PNR_DEF) flow/write_handoff_view.tcl > $(call handoff_grade_file,$(grade),$(HANDOFF_LOGS)/$(call handoff_lane_view_name,$(1),$(2)).lib.log) 2>&1 && ) \
  $(if $(filter func,$(1)),$(call handoff_same_at_grades,$(HANDOFF)/lrx_lane/$(call handoff_lane_view_name,$(1),$(2)).lib),true)

# $(call handoff_grade_file,GRADE,FILE): where a grade's copy of FILE goes, the first grade's into the hand-off
handoff_grade_file = $(if $(filter $(firstword $(HANDOFF_GRADES)),$(1)),$(2),$(HANDOFF_LOGS)/$(1)/$(notdir $(2)))

# $(call handoff_same_at_grades,FILE): the other grades' copies of FILE equal to FILE within 0.1 ps, the rounding
# of a pulse width arc that is written through the period
handoff_same_at_grades = for copy in $(foreach grade,$(wordlist 2,9,$(HANDOFF_GRADES)),$(call handoff_grade_file,$(grade),$(1))); do \
    $(PYTHON_EXE) flow/compare_views.py --tolerance 1e-4 $(1) $$copy || \
      { echo "handoff: $(notdir $(1)) follows the grade, so a file per grade is needed"; exit 1; }; \
  done

# $(call handoff_netlist,LEVEL)
handoff_netlist = echo "handoff: $(1).v" && LRX_ODB=$(HANDOFF_ODB_$(1)) LRX_NETLIST=$(HANDOFF)/$(1)/$(1).v \
  $(PNR_DEF) flow/write_netlist.tcl > $(HANDOFF_LOGS)/$(1).v.log 2>&1

# $(call handoff_model,CORNER): the chip's timing model, from the functional constraints at every grade's period
handoff_model = echo "handoff: lrx_chip_$(1).lib" && \
  $(foreach grade,$(HANDOFF_GRADES), \
  LRX_CORE_PERIOD=$(grade_period_$(grade)) LRX_LIBS="$(handoff_libs_$(1)) $(call handoff_level_libs,lrx_chip,$(1))" \
  LRX_NETLIST=$(HANDOFF)/lrx_chip/lrx_chip.v LRX_SPEF=$(HANDOFF)/lrx_chip/lrx_chip_$(1).spef \
  LRX_SDC=$(CURDIR)/constraints/lrx_chip_func.sdc LRX_MODEL_NAME=lrx_chip_$(1) \
  LRX_MODEL_LIB=$(call handoff_grade_file,$(grade),$(HANDOFF)/lrx_chip/lrx_chip_$(1).lib) \
  $(PNR_DEF) flow/write_chip_model.tcl > $(call handoff_grade_file,$(grade),$(HANDOFF_LOGS)/lrx_chip_$(1).lib.log) 2>&1 && ) \
  $(call handoff_same_at_grades,$(HANDOFF)/lrx_chip/lrx_chip_$(1).lib)

# $(call handoff_sdc,LEVEL,MODE,CORNER), MODE being func_GRADE, shift or capture
handoff_sdc_grade = $(word 2,$(subst _, ,$(1)))
handoff_sdc = echo "handoff: $(1)_$(2)_$(3).sdc" && \
  LRX_LIBS="$(handoff_libs_$(3)) $(call handoff_level_libs,$(1),$(3))" LRX_NETLIST=$(HANDOFF)/$(1)/$(1).v LRX_TOP=$(1) \
  LRX_SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef LRX_SDC=$(CURDIR)/constraints/$(1)_$(firstword $(subst _, ,$(2))).sdc \
  LRX_HANDOFF_PERIOD=$(grade_period_$(call handoff_sdc_grade,$(2))) LRX_GRADE=$(call handoff_sdc_grade,$(2)) \
  LRX_SDC_HELPER=$(SIGNOFF_SDC_HELPER) LRX_MODE=$(firstword $(subst _, ,$(2))) LRX_CORNER=$(3) \
  LRX_HANDOFF_SDC=$(HANDOFF)/$(1)/$(1)_$(2)_$(3).sdc \
  $(PNR_DEF) flow/write_handoff_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3).sdc.log 2>&1

handoff:
	@status=0; \
	for source in $(HANDOFF_INPUTS); do \
	  test -f $$source || { echo "handoff: no $${source#$(CURDIR)/}"; status=1; }; \
	done; \
	if [ $$status -ne 0 ]; then echo "handoff: the inputs named above are missing, and make signoff builds them"; fi; \
	exit $$status
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) && mkdir -p $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS)) $(addprefix $(HANDOFF_LOGS)/,$(HANDOFF_GRADES))
	@for pair in $(HANDOFF_LANE_COPIES); do cp $${pair%%=*} $(HANDOFF)/lrx_lane/$${pair#*=} || exit 1; done
	@for pair in $(HANDOFF_CHIP_COPIES); do cp $${pair%%=*} $(HANDOFF)/lrx_chip/$${pair#*=} || exit 1; done
	@$(foreach level,$(HANDOFF_LEVELS),$(call handoff_netlist,$(level)) && ) true
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_lane_view,$(mode),$(corner)) && )) true
	$(MAKE) --no-print-directory handoff-spare-cells
	LRX_ODB=$(HANDOFF_ODB_lrx_chip) LRX_DIE_LEF=$(HANDOFF)/lrx_chip/lrx_chip.lef \
	  $(PNR_DEF) flow/write_die_abstract.tcl > $(HANDOFF_LOGS)/lrx_chip.lef.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/lrx_chip.lef.log
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner)) && ) true
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,$(level),$(mode),$(corner)) && ))) true
	ls -l $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS))
	$(MAKE) --no-print-directory handoff-check

# The chip's spare-cell file alone, written again from the final database. SPARE_JOINED names a list of
# cells that a fix adds to the spare sets, one a line: set, instance, master and reason.
SPARE_JOINED ?=

handoff-spare-cells:
	mkdir -p $(HANDOFF)/lrx_chip $(HANDOFF_LOGS)
	LRX_ODB=$(HANDOFF_ODB_lrx_chip) LRX_SPARE_JOINED=$(if $(SPARE_JOINED),$(abspath $(SPARE_JOINED))) \
	  LRX_SPARE_FILE=$(HANDOFF)/lrx_chip/lrx_chip_spare_cells.txt \
	  $(PNR_DEF) flow/write_spare_cells.tcl > $(HANDOFF_LOGS)/lrx_chip_spare_cells.txt.log 2>&1
	@tail -1 $(HANDOFF_LOGS)/lrx_chip_spare_cells.txt.log

# $(call handoff_check,FOLDER,OUT)
handoff_check = $(PYTHON_EXE) flow/check_handoff.py --pnr "$(PNR_DEF)" --script flow/check_handoff.tcl --handoff $(1) \
  --accepted $(HANDOFF_MESSAGES) $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=$(grade_period_$(grade))) \
  $(addprefix --kit-lef ,$(HANDOFF_KIT_LEFS)) \
  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(subst $(space),$(comma),$(strip $(handoff_libs_$(corner))))) \
  --out $(2)

# Hand-off views against flat timing on sign-off's netlists and parasitics: worst setup and hold of each
# port class per level, mode, grade and corner, into the integration notes' table. RUN names the run whose build
# it is.
HANDOFF_TIMING_TABLE := doc/handoff_timing.inc
handoff-timing:
	test -n "$(RUN)" || { echo "handoff-timing: name the build's run with RUN=N"; exit 1; }
	$(PYTHON_EXE) flow/handoff_timing.py --pnr "$(PNR_EXE) -exit -no_init -threads 1" --script flow/view_timing.tcl \
	  --root $(CURDIR) --handoff $(HANDOFF) --run $(RUN) --threads $(THREADS) \
	  $(foreach grade,$(HANDOFF_GRADES),--grade $(grade)=$(grade_period_$(grade))) \
	  --chip-netlist $(HANDOFF_CHIP_SIGNOFF)/layout/final.v --lane-netlist build/signoff/lrx_lane/layout/final.v \
	  --chip-spef '$(HANDOFF_CHIP_SIGNOFF)/parasitics/{corner}.spef' \
	  --lane-spef 'build/signoff/lrx_lane/parasitics/{corner}.spef' \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner)=$(signoff_corner_$(corner))=$(subst $(space),$(comma),$(strip $(handoff_libs_$(corner))))) \
	  --out $(CURDIR)/build/handoff_timing --table $(HANDOFF_TIMING_TABLE)

# Every hand-off file read back as a user reads it, each level, mode and corner in a session of its own
handoff-check:
	$(call handoff_check,$(HANDOFF),$(CURDIR)/build/handoff_check)

# The check on copies of build/handoff that differ only in the chip's spare-cell file, one for each
# tests/cases/spare_cells_*.txt. The cases are written against release 2.0's netlist (run 41). Every copy
# must fail, and the check must report each line that its case gives after "# expect:".
HANDOFF_CASES := $(wildcard tests/cases/spare_cells_*.txt)
HANDOFF_CASE_DIR := $(CURDIR)/build/handoff_cases

handoff-check-cases:
	@test -n "$(HANDOFF_CASES)" || { echo "handoff-check-cases: no case in tests/cases"; exit 1; }
	@test -f $(HANDOFF)/lrx_chip/lrx_chip.v || { echo "handoff-check-cases: no hand-off in $(HANDOFF)"; exit 1; }
	@status=0; \
	for case in $(HANDOFF_CASES); do \
	  name=$$(basename $$case .txt); copy=$(HANDOFF_CASE_DIR)/$$name; \
	  rm -rf $$copy $$copy.check && mkdir -p $$copy/lrx_chip && ln -s $(HANDOFF)/lrx_lane $$copy/lrx_lane && \
	    ln -s $(HANDOFF)/lrx_chip/* $$copy/lrx_chip/ && rm $$copy/lrx_chip/lrx_chip_spare_cells.txt && \
	    cp $$case $$copy/lrx_chip/lrx_chip_spare_cells.txt || exit 1; \
	  if $(call handoff_check,$$copy,$$copy.check) > $$copy.log 2>&1; then \
	    echo "$$name: HANDOFF CHECK PASS, but a failure was expected"; status=1; continue; \
	  fi; \
	  grep -q "^HANDOFF CHECK FAIL" $$copy.log || { echo "$$name: no verdict, see $$copy.log"; status=1; continue; }; \
	  expected=0; unreported=0; \
	  while IFS= read -r line; do \
	    expected=$$((expected + 1)); \
	    cat $$copy.check/spare_cells.txt $$copy.check/dangling_outputs.txt | grep -qxF -- "$$line" || \
	      { echo "$$name: not reported: $$line"; unreported=$$((unreported + 1)); }; \
	  done < <(sed -n 's/^# expect: //p' $$case); \
	  if [ $$expected -eq 0 ]; then echo "$$name: no expected problem given"; status=1; continue; fi; \
	  if [ $$unreported -ne 0 ]; then echo "$$name: HANDOFF CHECK FAIL, but $$unreported of $$expected expected problems unreported"; status=1; continue; fi; \
	  echo "$$name: HANDOFF CHECK FAIL as expected, every expected problem reported ($$expected)"; \
	  sed -n 's/^/  /; 1,6p' $$copy.check/spare_cells.txt $$copy.check/dangling_outputs.txt; \
	done; \
	exit $$status

.PHONY: help ci bench unit signoff handoff handoff-spare-cells handoff-check handoff-check-cases handoff-timing
