# Physical flow of the lane partition and the chip, through placement
# Each stage is redone only when the content of its inputs, or its command, has changed.

LRX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(LRX_ROOT)/tools/flow.mk

THREADS ?= 4
BUILD := $(LRX_ROOT)/build

# A Python with the klayout module, which the GDS fill and the hand-off scripts import; the machine's
# environment names it
ifeq ($(strip $(PYTHON_EXE)),)
$(error PYTHON_EXE is not set: give the path of a Python with the klayout module)
endif

# The layout is one for both speed grades and is closed at the faster, 150 MHz. Every stage reads the
# functional constraints at this core period, and each stage's stamp counts it. A check of the 133 MHz grade
# sets LRX_CORE_PERIOD=7.5 on its own command.
FLOW_CORE_PERIOD ?= 6.667
export LRX_CORE_PERIOD := $(FLOW_CORE_PERIOD)

# Speed grades by core clock in MHz, with their core periods, for the checks and views of each grade
GRADES := 133 150
grade_period_133 := 7.5
grade_period_150 := 6.667
# $(call grade_signoff,LEVEL,GRADE): the sign-off configuration of a level at a grade
grade_signoff = $(1)$(if $(filter-out 133,$(2)),_$(2))
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM := RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
IO_LEF := $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
STDCELL_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IO_SLOW := $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
IO_FAST := $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib

RTL := $(sort $(wildcard $(LRX_ROOT)/rtl/*.sv))

# Scripts that a stage runs count among its inputs
CHECK_SCRIPTS = $(LRX_ROOT)/flow/check_placed.tcl $(LRX_ROOT)/flow/check_floorplan.py $(LRX_ROOT)/flow/floorplan.py
EQUIVALENCE_SCRIPTS = $(EQUIVALENCE_JOB) $(LRX_ROOT)/tools/flow.mk $(LRX_ROOT)/flow/export_netlist.tcl $(LRX_ROOT)/flow/scan_off.py

# Global placement is the last stage that CI runs; the lane's views for the chip come from it there
LANE_VIEW_STAGE ?= 3_3_place_gp

# $(call stage,STAMP,INPUTS,COMMANDS): runs COMMANDS unless STAMP holds the hash of the inputs' content, of
# the commands and of the core period, taken relative to the checkout so that a moved checkout keeps its stages
define stage
@mkdir -p $(dir $(1))
@hash=$$( { echo 'period=$(LRX_CORE_PERIOD) $(subst ','"'"',$(subst $(LRX_ROOT),.,$(2) $(3)))'; cat $(2); } | sha256sum | cut -c1-16 ); \
if [ -f $(1) ] && [ "$$(cat $(1))" = "$$hash" ]; then \
  echo "flow: $(notdir $(1)) is current"; \
else \
  rm -f $(1); \
  echo "flow: $(notdir $(1)) runs"; \
  ( $(3) ) && echo $$hash > $(1); \
fi; \
test -f $(1)
endef

# Per level: build folder, ORFS call, results
level_build = $(BUILD)/$(1)
orfs_call = $(ORFS) DESIGN_CONFIG=$(LRX_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1)/orfs LRX_ROOT=$(LRX_ROOT) LRX_LEVEL_BUILD=$(BUILD)/$(1)
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base
FLOORPLAN_STEPS = do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
GLOBAL_PLACE_STEPS = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
DETAIL_PLACE_STEPS = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-3_6_place_repair_timing

.PHONY: lane-synth lane-floorplan lane-global-place lane-place lane-views
.PHONY: lane-cts lane-route lane-final lane-handoff lane-picture
.PHONY: chip-synth chip-floorplan chip-global-place chip-place
.PHONY: chip-cts chip-global-route chip-route chip-downsize chip-crosstalk-repair chip-final chip-gds chip-reset-report
.PHONY: flow-place ci-flow flow-equivalence flow-early flow-pictures

# ---------------------------------------------------------------------------
# Lane partition

LANE_BUILD := $(call level_build,lrx_lane)
LANE_RESULTS := $(call results,lrx_lane)
LANE_ORFS := $(call orfs_call,lrx_lane)
LANE_SDC := $(LRX_ROOT)/constraints/lrx_lane_func.sdc
LANE_SYNTH_SDC := $(LANE_SDC) $(LRX_ROOT)/constraints/lrx_lane_synth.sdc

lane-synth:
	$(call stage,$(LANE_BUILD)/synth.stamp,$(RTL) $(LRX_ROOT)/tools/synth.tcl $(LANE_SYNTH_SDC),\
	  cd $(LANE_BUILD) && rm -rf synth/rtl && mkdir -p synth/rtl && cp $(RTL) synth/rtl/ && \
	  SYNTH_TOP=lrx_lane SYNTH_RESULTS=$(LANE_BUILD)/synth SYNTH_LIBS="$(STDCELL_SLOW)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) SYNTH_LEFS="" SYNTH_THREADS=$(THREADS) SYNTH_KEEP="" \
	  SYNTH_BLACKBOXES="" SYNTH_RTL="$$(ls $(LANE_BUILD)/synth/rtl/*.sv)" SYNTH_SDC="$(LANE_SYNTH_SDC)" SYNTH_FORWARDED_OUTPUTS="" \
	  $(SYNTHESIS) > synth/synth.log 2>&1 && \
	  python3 $(LRX_ROOT)/flow/floorplan.py cells --netlist synth/lrx_lane.v --lef $(STDCELL_LEF) > synth/cells.txt && \
	  cat synth/cells.txt)

lane-floorplan: lane-synth
	$(call stage,$(LANE_BUILD)/floorplan.stamp,$(LANE_BUILD)/synth.stamp $(LRX_ROOT)/flow/floorplan.py \
	  $(LRX_ROOT)/flow/lrx_lane/config.mk $(LRX_ROOT)/flow/pdn.tcl $(LRX_ROOT)/flow/scan_swap.tcl $(LANE_SDC),\
	  mkdir -p $(LANE_BUILD)/floorplan $(LANE_RESULTS) && \
	  python3 $(LRX_ROOT)/flow/floorplan.py lane --netlist $(LANE_BUILD)/synth/lrx_lane.v --lef $(STDCELL_LEF) \
	    --out-mk $(LANE_BUILD)/floorplan/floorplan.mk --out-tcl $(LANE_BUILD)/floorplan/floorplan.tcl && \
	  cp $(LANE_BUILD)/synth/lrx_lane.v $(LANE_RESULTS)/1_2_yosys.v && cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc && \
	  $(LANE_ORFS) do-1_synth do-2_1_floorplan do-2_2_floorplan_macro $(FLOORPLAN_STEPS))

lane-global-place: lane-floorplan
	$(call stage,$(LANE_BUILD)/global_place.stamp,$(LANE_BUILD)/floorplan.stamp $(CHECK_SCRIPTS) $(SCAN_STITCH),\
	  $(LANE_ORFS) $(GLOBAL_PLACE_STEPS) && \
	  $(call placed_checks,lrx_lane,$(LANE_RESULTS),3_3_place_gp,$(LANE_SDC),$(STDCELL_SLOW),$(STDCELL_FAST),$(STDCELL_LEF)))

TREE_SCRIPTS = $(LRX_ROOT)/flow/tree_cells.tcl $(LRX_ROOT)/flow/pad_trees.tcl $(PNR_NET_LAYERS)

lane-place: lane-global-place
	$(call stage,$(LANE_BUILD)/place.stamp,$(LANE_BUILD)/global_place.stamp $(CHECK_SCRIPTS),\
	  $(LANE_ORFS) $(DETAIL_PLACE_STEPS) && \
	  cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb && \
	  $(call placed_checks,lrx_lane,$(LANE_RESULTS),3_place,$(LANE_SDC),$(STDCELL_SLOW),$(STDCELL_FAST),$(STDCELL_LEF)))

# Clock tree with setup and hold repair, routing with antenna repair and fill, then the final database and GDS
LANE_HOOKS := $(wildcard $(LRX_ROOT)/flow/lrx_lane/*.tcl)

lane-cts: lane-place
	$(call stage,$(LANE_BUILD)/cts.stamp,$(LANE_BUILD)/place.stamp $(LANE_HOOKS) $(TREE_SCRIPTS),\
	  $(LANE_ORFS) do-4_1_cts do-4_cts)

lane-route: lane-cts
	$(call stage,$(LANE_BUILD)/route.stamp,$(LANE_BUILD)/cts.stamp $(LANE_HOOKS),\
	  $(LANE_ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

lane-final: lane-route
	$(call stage,$(LANE_BUILD)/final.stamp,$(LANE_BUILD)/route.stamp,\
	  $(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds && \
	  cp $(LANE_RESULTS)/6_final.def $(LANE_BUILD)/final.def && cp $(LANE_RESULTS)/6_final.gds $(LANE_BUILD)/final.gds)

# Abstract and timing views for the chip, one session a corner; from the routed lane with extracted wires
LANE_VIEW_LIBS := slow:$(STDCELL_SLOW) fast:$(STDCELL_FAST) typ:$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
LANE_VIEW_ROUTED := $(filter 6_final,$(LANE_VIEW_STAGE))

lane-views: $(if $(LANE_VIEW_ROUTED),lane-final,$(if $(filter 3_place,$(LANE_VIEW_STAGE)),lane-place,lane-global-place))
	$(call stage,$(LANE_BUILD)/views.stamp,$(LANE_BUILD)/global_place.stamp $(wildcard $(LANE_BUILD)/place.stamp) \
	  $(if $(LANE_VIEW_ROUTED),$(LANE_BUILD)/final.stamp) $(LRX_ROOT)/flow/write_views.tcl,\
	  mkdir -p $(LANE_BUILD)/views && rm -f $(LANE_BUILD)/views/lrx_lane.gds $(LANE_BUILD)/views/*.spef && \
	  for view in $(LANE_VIEW_LIBS); do \
	    corner=$${view%%:*}; \
	    LRX_ODB=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb LRX_LIBS=$${view#*:} LRX_SDC=$(LANE_SDC) \
	    LRX_VIEW_NAME=lrx_lane_$$corner LRX_VIEW_LIB=$(LANE_BUILD)/views/lrx_lane_$$corner.lib \
	    LRX_VIEW_LEF=$(LANE_BUILD)/views/lrx_lane.lef \
	    LRX_RCX_RULES=$(if $(LANE_VIEW_ROUTED),$(PLATFORM_DIR)/rcx_patterns.rules) \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_views.tcl > $(LANE_BUILD)/views/$$corner.log 2>&1 || exit 1; \
	  done $(if $(LANE_VIEW_ROUTED),&& cp $(LANE_BUILD)/final.gds $(LANE_BUILD)/views/lrx_lane.gds))

# Hand-off views of the routed lane: LEF, GDS and a Liberty file for each corner
lane-handoff:
	$(MAKE) -f $(LRX_ROOT)/flow/flow.mk lane-views LANE_VIEW_STAGE=6_final

# Layout picture of the routed lane for the run records
lane-picture: lane-final
	LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF)" LRX_DEF=$(LANE_BUILD)/final.def LRX_PNG=$(LRX_ROOT)/runs/lrx_lane_route.png \
	  LRX_WIDTH=240 $(PICTURE) $(LRX_ROOT)/flow/picture.tcl > $(LANE_BUILD)/picture.log 2>&1

# ---------------------------------------------------------------------------
# Chip

CHIP_BUILD := $(call level_build,lrx_chip)
CHIP_RESULTS := $(call results,lrx_chip)
CHIP_ORFS := $(call orfs_call,lrx_chip)
CHIP_SDC := $(LRX_ROOT)/constraints/lrx_chip_func.sdc
CHIP_SYNTH_SDC := $(CHIP_SDC) $(LRX_ROOT)/constraints/lrx_chip_synth.sdc
CHIP_LEFS := $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(LANE_BUILD)/views/lrx_lane.lef
CHIP_LIBS := $(STDCELL_SLOW) $(IO_SLOW) $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(LANE_BUILD)/views/lrx_lane_slow.lib
CHIP_FAST_LIBS := $(STDCELL_FAST) $(IO_FAST) $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LANE_BUILD)/views/lrx_lane_fast.lib

chip-synth: lane-views
	$(call stage,$(CHIP_BUILD)/synth.stamp,$(RTL) $(LRX_ROOT)/tools/synth.tcl $(CHIP_SYNTH_SDC) $(LANE_BUILD)/views.stamp,\
	  cd $(CHIP_BUILD) && rm -rf synth/rtl && mkdir -p synth/rtl && cp $(RTL) synth/rtl/ && \
	  SYNTH_TOP=lrx_chip SYNTH_RESULTS=$(CHIP_BUILD)/synth SYNTH_LIBS="$(CHIP_LIBS)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(STDCELL_LEF) SYNTH_LEFS="$(CHIP_LEFS)" SYNTH_THREADS=$(THREADS) \
	  SYNTH_KEEP="-all -across" SYNTH_BLACKBOXES="lrx_lane" SYNTH_RTL="$$(ls $(CHIP_BUILD)/synth/rtl/*.sv)" SYNTH_SDC="$(CHIP_SYNTH_SDC)" \
	  SYNTH_FORWARDED_OUTPUTS="dac_d* dac_frame ret_d*" \
	  $(SYNTHESIS) > synth/synth.log 2>&1 && \
	  python3 $(LRX_ROOT)/flow/floorplan.py cells --netlist synth/lrx_chip.v --lef $(STDCELL_LEF) $(addprefix --lef ,$(CHIP_LEFS)) > synth/cells.txt && \
	  cat synth/cells.txt)

# Regions from the balanced min-cut of the unit-level netlist (table: the data-flow table alone)
FLOORPLAN_ASSIGN ?= mincut

chip-floorplan: chip-synth
	$(call stage,$(CHIP_BUILD)/floorplan.stamp,$(CHIP_BUILD)/synth.stamp $(LRX_ROOT)/flow/floorplan.py \
	  $(LRX_ROOT)/flow/lrx_chip/config.mk $(LRX_ROOT)/flow/pdn.tcl $(LRX_ROOT)/flow/scan_swap.tcl $(CHIP_SDC),\
	  mkdir -p $(CHIP_BUILD)/floorplan $(CHIP_RESULTS) && \
	  python3 $(LRX_ROOT)/flow/floorplan.py chip --assign $(FLOORPLAN_ASSIGN) --netlist $(CHIP_BUILD)/synth/lrx_chip.v --lef $(STDCELL_LEF) \
	    $(addprefix --lef ,$(CHIP_LEFS)) \
	    --out-mk $(CHIP_BUILD)/floorplan/floorplan.mk --out-tcl $(CHIP_BUILD)/floorplan/floorplan.tcl && \
	  cp $(CHIP_BUILD)/synth/lrx_chip.v $(CHIP_RESULTS)/1_2_yosys.v && cp $(CHIP_SDC) $(CHIP_RESULTS)/1_2_yosys.sdc && \
	  $(CHIP_ORFS) do-1_synth do-2_1_floorplan && \
	  cp $(CHIP_RESULTS)/2_1_floorplan.odb $(CHIP_RESULTS)/2_2_floorplan_macro.odb && \
	  $(CHIP_ORFS) $(FLOORPLAN_STEPS))

chip-global-place: chip-floorplan
	$(call stage,$(CHIP_BUILD)/global_place.stamp,$(CHIP_BUILD)/floorplan.stamp $(CHECK_SCRIPTS) $(SCAN_STITCH) \
	  $(LRX_ROOT)/flow/lrx_chip/keep_forwarding.tcl,\
	  $(CHIP_ORFS) $(GLOBAL_PLACE_STEPS) && \
	  $(call placed_checks,lrx_chip,$(CHIP_RESULTS),3_3_place_gp,$(CHIP_SDC),$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(STDCELL_LEF) $(CHIP_LEFS)))

chip-place: chip-global-place
	$(call stage,$(CHIP_BUILD)/place.stamp,$(CHIP_BUILD)/global_place.stamp $(CHECK_SCRIPTS) $(TREE_SCRIPTS) \
	  $(addprefix $(LRX_ROOT)/flow/lrx_chip/,reset_tree.tcl pre_resize.tcl clock_gates.tcl spare_cells.tcl),\
	  $(CHIP_ORFS) $(DETAIL_PLACE_STEPS) && \
	  cp $(CHIP_RESULTS)/3_6_place_repair_timing.odb $(CHIP_RESULTS)/3_place.odb && \
	  $(call placed_checks,lrx_chip,$(CHIP_RESULTS),3_place,$(CHIP_SDC),$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(STDCELL_LEF) $(CHIP_LEFS)))

# Clock tree, global and detailed routing, final database and GDS; the chip's timing is read after each
# stage at both corners, one session a corner
CHIP_HOOKS := $(LRX_ROOT)/flow/lrx_chip
CHIP_BACKEND := $(CHIP_HOOKS)/config.mk $(CHIP_HOOKS)/backend.mk $(CHIP_HOOKS)/report_timing.tcl $(CHIP_HOOKS)/sram_leads.tcl
ROUTE_THREADS ?= 8

# $(call chip_timing,STAGE,PARASITICS): setup and hold per mode and corner into build/lrx_chip/STAGE.timing.txt,
# with placement estimates after the tree, the global router's after global routing and the extraction after
# detailed routing, and the setup at the coarse clock gates' enables where the design has any
chip_timing = \
  rm -f $(CHIP_BUILD)/$(1).timing.txt && \
  for mode in func shift; do for corner in slow fast; do \
    libs="$(CHIP_LIBS)"; [ $$corner = fast ] && libs="$(CHIP_FAST_LIBS)"; \
    LRX_ODB=$(CHIP_RESULTS)/$(1).odb LRX_LIBS="$$libs" LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc \
    LRX_PARASITICS=$(2) LRX_MODE=$$mode LRX_CORNER=$$corner LRX_REPORT=$(CHIP_BUILD)/$(1).$$mode.$$corner.txt \
    LRX_CLOCK_GATE_CELL=sg13g2_slgcp_1 \
    $(PNR_DEF) $(CHIP_HOOKS)/report_timing.tcl > $(CHIP_BUILD)/$(1).$$mode.$$corner.log 2>&1 || exit 1; \
    cat $(CHIP_BUILD)/$(1).$$mode.$$corner.txt >> $(CHIP_BUILD)/$(1).timing.txt; \
  done; done && cat $(CHIP_BUILD)/$(1).timing.txt

# Hold in shift mode is repaired in a session of its own after the tree, with the shift constraints
chip-cts: chip-place
	$(call stage,$(CHIP_BUILD)/cts.stamp,$(CHIP_BUILD)/place.stamp $(CHIP_BACKEND) $(CHIP_SDC) \
	  $(CHIP_HOOKS)/pre_cts.tcl $(CHIP_HOOKS)/clock_gates.tcl $(CHIP_HOOKS)/gated_leaves.tcl $(CHIP_HOOKS)/long_drivers.tcl $(CHIP_HOOKS)/post_cts.tcl $(TREE_SCRIPTS) $(PNR_CLOCK_TREE_BOUND) $(PNR_CLOCK_TREE_EVEN) \
	  $(CHIP_HOOKS)/shift_hold.tcl \
	  $(LRX_ROOT)/constraints/lrx_chip_shift.sdc,\
	  $(CHIP_ORFS) do-4_1_cts && \
	  LRX_ODB=$(CHIP_RESULTS)/4_1_cts.odb LRX_SLOW_LIBS="$(CHIP_LIBS)" LRX_FAST_LIBS="$(CHIP_FAST_LIBS)" \
	    LRX_SHIFT_SDC=$(LRX_ROOT)/constraints/lrx_chip_shift.sdc LRX_HOLD_MARGIN=0.2 \
	    $(PNR_DEF) $(CHIP_HOOKS)/shift_hold.tcl > $(CHIP_BUILD)/shift_hold.log 2>&1 && \
	  grep "^shift_hold:" $(CHIP_BUILD)/shift_hold.log && \
	  $(CHIP_ORFS) do-4_cts && \
	  $(call chip_timing,4_cts,placement))

# The router writes a congestion report only where some remains, so old reports are removed first
chip-global-route: chip-cts
	$(call stage,$(CHIP_BUILD)/global_route.stamp,$(CHIP_BUILD)/cts.stamp $(CHIP_BACKEND) \
	  $(CHIP_HOOKS)/pre_global_route.tcl $(CHIP_HOOKS)/post_global_route.tcl $(CHIP_HOOKS)/long_drivers.tcl \
	  $(CHIP_HOOKS)/crosstalk_spacing.tcl \
	  $(LRX_ROOT)/flow/net_classes.tcl,\
	  rm -f $(CHIP_BUILD)/orfs/reports/ihp-sg13g2/lrx_chip/base/congestion*.rpt && \
	  $(CHIP_ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_1_grt && \
	  $(call chip_timing,5_1_grt,$(CHIP_RESULTS)/5_1_grt_$$corner.spef))

# The router's database is kept as 5_route_routed.odb, which the downsizing stage reads
chip-route: chip-global-route
	$(call stage,$(CHIP_BUILD)/route.stamp,$(CHIP_BUILD)/global_route.stamp $(CHIP_HOOKS)/pre_detail_route.tcl,\
	  $(CHIP_ORFS) NUM_CORES=$(ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc && \
	  cp $(CHIP_RESULTS)/5_route.odb $(CHIP_RESULTS)/5_route_routed.odb)

# $(call open_extraction,DEF,SPEF,LOG): the kit's rules and the technology LEF's via resistance, by OpenROAD
# on a DEF, which gives the nets between bond pads and pad cells no parasitics, as sign-off's extraction does
open_extraction = \
  LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CHIP_LEFS)" LRX_DEF=$(1) LRX_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    LRX_SPEF=$(2) $(EXTRACTION) $(CHIP_HOOKS)/final_extraction.tcl > $(3) 2>&1

# Downsizing after routing: cells on paths with slack take smaller sizes, and the nets at their pins are
# routed again (flow/lrx_chip/downsize.tcl). A swap must leave every path through the cell 1.0 ns of setup
# slack and no less hold slack than before or 0.1 ns, and its net's slew under 0.6 ns, 80% of the
# specification's 0.75 ns, for the new wires and the metal fill. The stage then extracts the new layout
# and times it in both modes at both corners, one session each, against the router's layout: it fails on
# setup or hold under zero, on any transition, capacitance or fanout violator that is new or worse, and on
# a net at a swapped cell over 0.75 ns in any clock's domain. The router may take up a neighbouring net to
# make room for a moved pin, so after a failed check the stage starts again from the router's layout and
# keeps clear of the nets that broke a limit, three attempts at most.
DOWNSIZE_BUILD := $(CHIP_BUILD)/downsize
DOWNSIZE_SETUP := 1.0
DOWNSIZE_HOLD := 0.1
DOWNSIZE_SLEW := 0.6
DOWNSIZE_CHECK_SLEW := 0.75
DOWNSIZE_ATTEMPTS := 1 2 3

# $(call downsize_check,ODB,TAG,BASELINE TAG)
downsize_check = \
  for mode in func shift; do for corner in slow fast; do \
    libs="$(CHIP_LIBS)"; [ $$corner = fast ] && libs="$(CHIP_FAST_LIBS)"; \
    LRX_ODB=$(1) LRX_LIBS="$$libs" LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc \
      LRX_SPEF=$(DOWNSIZE_BUILD)/$(2)_$$corner.spef LRX_SLEW_LIMIT=$(DOWNSIZE_CHECK_SLEW) LRX_SWAPS=$(CHIP_BUILD)/downsize.tsv \
      LRX_MODE=$$mode LRX_CORNER=$$corner \
      LRX_OUT=$(DOWNSIZE_BUILD)/$(2).$$mode.$$corner.txt \
      LRX_BASELINE=$(if $(3),$(DOWNSIZE_BUILD)/$(3).$$mode.$$corner.txt) LRX_BROKEN=$(DOWNSIZE_BUILD)/clear.txt \
      $(PNR_DEF) $(CHIP_HOOKS)/downsize_check.tcl > $(DOWNSIZE_BUILD)/$(2).$$mode.$$corner.log 2>&1 || status=1; \
    grep "^downsize_check:" $(DOWNSIZE_BUILD)/$(2).$$mode.$$corner.log || { tail -3 $(DOWNSIZE_BUILD)/$(2).$$mode.$$corner.log; status=1; }; \
  done; done

# $(call downsize_extract,DEF,TAG)
downsize_extract = \
  $(call open_extraction,$(1),$(DOWNSIZE_BUILD)/$(2)_nominal.spef,$(DOWNSIZE_BUILD)/$(2)_extraction.log) && \
  $(foreach corner,slow fast,python3 $(CHIP_HOOKS)/spef_corner.py $(DOWNSIZE_BUILD)/$(2)_nominal.spef \
    $(DOWNSIZE_BUILD)/$(2)_$(corner).spef --capacitance-scale $(CHIP_REPORT_CAPACITANCE_$(corner)) &&) true

# The stage is off in the release flow (CHIP_DOWNSIZE=0), which keeps the router's database. At 150 MHz it
# swapped 676 cells for 0.02 mW of the flow's power estimate (24.153 to 24.134 mW less the pads) and routed
# 1,335 nets again, and in release 3.0 its swaps of bank 1's SRAM read buffers cost that read 0.14 ns (runs
# 53 and 54). CHIP_DOWNSIZE=1 runs it.
CHIP_DOWNSIZE ?= 0

chip-downsize: chip-route
ifeq ($(CHIP_DOWNSIZE),1)
	$(call stage,$(CHIP_BUILD)/downsize.stamp,$(CHIP_BUILD)/route.stamp $(CHIP_HOOKS)/downsize.tcl \
	  $(CHIP_HOOKS)/downsize_check.tcl $(LRX_ROOT)/flow/net_classes.tcl $(LRX_ROOT)/flow/write_def.tcl \
	  $(CHIP_HOOKS)/final_extraction.tcl $(CHIP_HOOKS)/spef_corner.py,\
	  rm -rf $(DOWNSIZE_BUILD) && mkdir -p $(DOWNSIZE_BUILD) && \
	  LRX_ODB=$(CHIP_RESULTS)/5_route_routed.odb LRX_DEF=$(DOWNSIZE_BUILD)/routed.def \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_def.tcl > $(DOWNSIZE_BUILD)/routed_def.log 2>&1 && \
	  $(call downsize_extract,$(DOWNSIZE_BUILD)/routed.def,routed) && \
	  status=0 && $(call downsize_check,$(CHIP_RESULTS)/5_route_routed.odb,routed,) && test $$status -eq 0 && \
	  for attempt in $(DOWNSIZE_ATTEMPTS); do \
	    LRX_ODB=$(CHIP_RESULTS)/5_route_routed.odb LRX_SLOW_LIBS="$(CHIP_LIBS)" LRX_FAST_LIBS="$(CHIP_FAST_LIBS)" \
	      LRX_SDC=$(CHIP_SDC) LRX_SPEF_SLOW=$(DOWNSIZE_BUILD)/routed_slow.spef LRX_SPEF_FAST=$(DOWNSIZE_BUILD)/routed_fast.spef \
	      LRX_DOWNSIZE_SETUP=$(DOWNSIZE_SETUP) LRX_DOWNSIZE_HOLD=$(DOWNSIZE_HOLD) LRX_DOWNSIZE_SLEW=$(DOWNSIZE_SLEW) \
	      LRX_DOWNSIZE_LAYERS=Metal2-Metal5 FILL_CELLS="sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1" \
	      LRX_CLEAR=$(DOWNSIZE_BUILD)/clear.txt LRX_REPORT=$(CHIP_BUILD)/downsize.tsv \
	      LRX_OUT_ODB=$(DOWNSIZE_BUILD)/downsized.odb LRX_OUT_DEF=$(DOWNSIZE_BUILD)/downsized.def \
	      $(PNR_DEF) $(CHIP_HOOKS)/downsize.tcl > $(DOWNSIZE_BUILD)/downsize.$$attempt.log 2>&1 || exit 1; \
	    grep "^downsize:" $(DOWNSIZE_BUILD)/downsize.$$attempt.log | sed "s/^downsize:/downsize: attempt $$attempt:/"; \
	    $(call downsize_extract,$(DOWNSIZE_BUILD)/downsized.def,downsized) || exit 1; \
	    status=0; $(call downsize_check,$(DOWNSIZE_BUILD)/downsized.odb,downsized,routed); \
	    test $$status -eq 0 && break; \
	  done && test $$status -eq 0 && \
	  cp $(DOWNSIZE_BUILD)/downsized.odb $(CHIP_RESULTS)/5_route.odb)
else
	$(call stage,$(CHIP_BUILD)/downsize.stamp,$(CHIP_BUILD)/route.stamp,\
	  rm -rf $(DOWNSIZE_BUILD) $(CHIP_BUILD)/downsize.tsv && \
	  cp $(CHIP_RESULTS)/5_route_routed.odb $(CHIP_RESULTS)/5_route.odb && \
	  echo "downsize: off; the router's database is kept")
endif

# Crosstalk repair on the routed chip: the nets over 0.28 of the supply at either corner take the wide rule
# at five times the spacing and are routed again, up to three rounds, and the stage fails unless the last
# measure passes the bound. A routed chip's worst victims sit near the bound, and which ones pass over it
# changes with every routing (runs 48 to 50).
XTALK_REPAIR_BUILD := $(CHIP_BUILD)/crosstalk_repair
XTALK_TARGET_BOUND := 0.28
XTALK_ROUNDS := 1 2 3

chip-crosstalk-repair: chip-downsize
	$(call stage,$(CHIP_BUILD)/crosstalk_repair.stamp,$(CHIP_BUILD)/downsize.stamp $(CHIP_HOOKS)/crosstalk_repair.tcl \
	  $(LRX_ROOT)/tools/extract_couplings.tcl $(LRX_ROOT)/flow/crosstalk_nets.tcl $(LRX_ROOT)/flow/crosstalk_report.py \
	  $(LRX_ROOT)/flow/net_classes.tcl,\
	  rm -rf $(XTALK_REPAIR_BUILD) && mkdir -p $(XTALK_REPAIR_BUILD) && \
	  cp $(CHIP_RESULTS)/5_route.odb $(XTALK_REPAIR_BUILD)/before.odb && \
	  for round in $(XTALK_ROUNDS); do \
	    rm -f $(CROSSTALK_BUILD)/lrx_chip.slow.targets.tsv $(CROSSTALK_BUILD)/lrx_chip.fast.targets.tsv; \
	    ( $(call crosstalk_measure,$(CHIP_RESULTS)/5_route.odb,lrx_chip,$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(CHIP_SDC),$(XTALK_TARGET_BOUND)) ) \
	      > $(XTALK_REPAIR_BUILD)/measure.$$round.log 2>&1; \
	    sed "s/^crosstalk:/crosstalk_repair: round $$round:/" $(XTALK_REPAIR_BUILD)/measure.$$round.log; \
	    cat $(CROSSTALK_BUILD)/lrx_chip.slow.targets.tsv $(CROSSTALK_BUILD)/lrx_chip.fast.targets.tsv | cut -f1 | sort -u > $(XTALK_REPAIR_BUILD)/targets.$$round.txt || exit 1; \
	    test -s $(XTALK_REPAIR_BUILD)/targets.$$round.txt || break; \
	    LRX_ODB=$(CHIP_RESULTS)/5_route.odb LRX_TARGETS=$(XTALK_REPAIR_BUILD)/targets.$$round.txt \
	      LRX_REPAIR_LAYERS=Metal2-Metal5 LRX_OUT_ODB=$(XTALK_REPAIR_BUILD)/repaired.odb \
	      $(PNR_DEF) $(CHIP_HOOKS)/crosstalk_repair.tcl > $(XTALK_REPAIR_BUILD)/repair.$$round.log 2>&1 || exit 1; \
	    grep "^crosstalk_repair:" $(XTALK_REPAIR_BUILD)/repair.$$round.log; \
	    cp $(XTALK_REPAIR_BUILD)/repaired.odb $(CHIP_RESULTS)/5_route.odb; \
	  done && \
	  ( $(call crosstalk_measure,$(CHIP_RESULTS)/5_route.odb,lrx_chip,$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(CHIP_SDC)) ) \
	    > $(XTALK_REPAIR_BUILD)/measure.last.log 2>&1; status=$$?; \
	  sed "s/^crosstalk:/crosstalk_repair: last:/" $(XTALK_REPAIR_BUILD)/measure.last.log; exit $$status)

# Metal fill in the database by the chip's rules, which the platform's give with smaller shapes. The final
# report reads its own extraction of the final DEF at sign-off's capacitance for each corner.
CHIP_REPORT_CAPACITANCE_slow := 1.12
CHIP_REPORT_CAPACITANCE_fast := 0.88

# $(call chip_final_timing,FOLDER): the final chip's timing per mode and corner into FOLDER/6_final.timing.txt,
# from FOLDER/final.def and the flow's extraction beside it. It runs in OpenROAD, whose timer sign-off runs:
# the router's timer credits less clock reconvergence pessimism on the forwarded clocks' paths (0.1035 ns
# against 0.1607 ns at dac_frame's hold), which left three port classes up to 57 ps pessimistic (run 47).
FINAL_TIMING = openroad -exit -no_init -no_splash -threads $(THREADS)
chip_final_timing = \
  rm -f $(1)/6_final.timing.txt && \
  for mode in func shift; do for corner in slow fast; do \
    libs="$(CHIP_LIBS)"; [ $$corner = fast ] && libs="$(CHIP_FAST_LIBS)"; \
    LRX_LIBS="$$libs" LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CHIP_LEFS)" LRX_DEF=$(1)/final.def \
    LRX_SDC=$(LRX_ROOT)/constraints/lrx_chip_$$mode.sdc LRX_SPEF=$(1)/6_final_$$corner.spef \
    LRX_MODE=$$mode LRX_CORNER=$$corner LRX_REPORT=$(1)/6_final.$$mode.$$corner.txt LRX_CLOCK_GATE_CELL=sg13g2_slgcp_1 \
    $(FINAL_TIMING) $(CHIP_HOOKS)/final_timing.tcl > $(1)/6_final.$$mode.$$corner.log 2>&1 || exit 1; \
    cat $(1)/6_final.$$mode.$$corner.txt >> $(1)/6_final.timing.txt; \
  done; done && cat $(1)/6_final.timing.txt

chip-final: chip-crosstalk-repair
	$(call stage,$(CHIP_BUILD)/final.stamp,$(CHIP_BUILD)/crosstalk_repair.stamp $(CHIP_HOOKS)/fill_rules.py \
	  $(CHIP_HOOKS)/final_extraction.tcl $(CHIP_HOOKS)/spef_corner.py $(CHIP_HOOKS)/final_timing.tcl,\
	  python3 $(CHIP_HOOKS)/fill_rules.py $(PLATFORM_DIR)/fill.json $(CHIP_BUILD)/fill.json && \
	  $(CHIP_ORFS) FILL_CONFIG=$(CHIP_BUILD)/fill.json do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report && \
	  cp $(CHIP_RESULTS)/6_final.def $(CHIP_BUILD)/final.def && \
	  $(call open_extraction,$(CHIP_BUILD)/final.def,$(CHIP_BUILD)/6_final_nominal.spef,$(CHIP_BUILD)/final_extraction.log) && \
	  $(foreach corner,slow fast,python3 $(CHIP_HOOKS)/spef_corner.py $(CHIP_BUILD)/6_final_nominal.spef \
	    $(CHIP_BUILD)/6_final_$(corner).spef --capacitance-scale $(CHIP_REPORT_CAPACITANCE_$(corner)) && ) \
	  $(call chip_final_timing,$(CHIP_BUILD)))

# The final report again on a routed chip as it stands (FINAL_CHIP_BUILD), and its classes against a sign-off
# run's timing of the same layout at the same core period (REPORT_SIGNOFF, a sign-off output folder)
REPORT_SIGNOFF ?= $(BUILD)/signoff/lrx_chip_150
REPORT_BOUND := 0.05
.PHONY: chip-final-report chip-report-against-signoff
chip-final-report:
	test -f $(FINAL_CHIP_BUILD)/final.def
	$(call chip_final_timing,$(FINAL_CHIP_BUILD))

chip-report-against-signoff:
	python3 $(LRX_ROOT)/flow/report_against_signoff.py --flow $(FINAL_CHIP_BUILD)/6_final.timing.txt \
	  --signoff $(REPORT_SIGNOFF) --bound $(REPORT_BOUND)

# Reset trees of the final chip, one session a corner: pins, buffers passed, insertion from the select,
# recovery and removal. It reads the routed database as it stands, like the other reports after make
# signoff, since a call without that run's LANE_VIEW_STAGE would rebuild the chip on placed lane views.
chip-reset-report:
	test -f $(FINAL_CHIP_RESULTS)/6_final.odb
	for corner in slow fast; do \
	  libs="$(CHIP_LIBS)"; [ $$corner = fast ] && libs="$(CHIP_FAST_LIBS)"; \
	  LRX_ODB=$(FINAL_CHIP_RESULTS)/6_final.odb LRX_LIBS="$$libs" LRX_SDC=$(CHIP_SDC) LRX_PARASITICS=extract \
	    LRX_CORNER=$$corner LRX_REPORT=$(FINAL_CHIP_BUILD)/reset_trees.$$corner.txt \
	    $(PNR_DEF) $(CHIP_HOOKS)/reset_report.tcl > $(FINAL_CHIP_BUILD)/reset_trees.$$corner.log 2>&1 || exit 1; \
	  cat $(FINAL_CHIP_BUILD)/reset_trees.$$corner.txt; \
	done

# Clock network power of the chip after a stage, at the typical corner on placement estimates, for judging
# the clock tree before the workload's activity is at hand
.PHONY: chip-clock-power
CLOCK_POWER_ODB ?= $(CHIP_RESULTS)/4_cts.odb
CLOCK_POWER_REPORT ?= $(CHIP_BUILD)/clock_power.txt
CHIP_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(LANE_BUILD)/views/lrx_lane_typ.lib

chip-clock-power:
	LRX_ODB=$(CLOCK_POWER_ODB) LRX_LIBS="$(CHIP_TYP_LIBS)" LRX_SDC=$(CHIP_SDC) LRX_CLOCK_GATE_CELL=sg13g2_slgcp_1 \
	  LRX_REPORT=$(CLOCK_POWER_REPORT) $(PNR_DEF) $(CHIP_HOOKS)/clock_power.tcl > $(CLOCK_POWER_REPORT:.txt=.log) 2>&1 || \
	  { tail -5 $(CLOCK_POWER_REPORT:.txt=.log); exit 1; }
	grep -A9 "^Group" $(CLOCK_POWER_REPORT:.txt=.log); grep "^clock_power:" $(CLOCK_POWER_REPORT:.txt=.log)

# GDS: the kit's seal ring round the die, the layouts of cells, pads, SRAMs and lanes merged, Activ and
# GatPoly fill where no cell lies, then the kit's metal fill
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts

# The seal ring script takes its width along y
chip-gds: chip-final
	$(call stage,$(CHIP_BUILD)/gds.stamp,$(CHIP_BUILD)/final.stamp $(CHIP_HOOKS)/backend.mk $(CHIP_HOOKS)/fill_feol.py \
	  $(LANE_BUILD)/views/lrx_lane.gds,\
	  mkdir -p $(CHIP_BUILD)/gds && \
	  set -- $$(sed -n 's/^export DIE_AREA = 0 0 //p' $(CHIP_BUILD)/floorplan/floorplan.mk) && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$$2 -rd height=$$1 \
	    -rd output=$(CHIP_BUILD)/gds/sealring.gds > $(CHIP_BUILD)/gds/sealring.log 2>&1 && \
	  $(CHIP_ORFS) do-gds && \
	  $(PYTHON_EXE) $(CHIP_HOOKS)/fill_feol.py $(CHIP_RESULTS)/6_final.gds $(CHIP_BUILD)/gds/feol_fill.gds && \
	  $(KIT_KLAYOUT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(CHIP_BUILD)/final.gds -rd no_activ \
	    $(CHIP_BUILD)/gds/feol_fill.gds > $(CHIP_BUILD)/gds/metal_fill.log 2>&1)


# ---------------------------------------------------------------------------
# Checks of a placed level: timing set-up, supplies, floorplan targets, DEF for sign-off and pictures
# $(call placed_checks,LEVEL,RESULTS,STAGE,SDC,SLOW LIBS,FAST LIBS,LEFS)

placed_checks = \
  LRX_LEGAL=$(if $(filter 3_place,$(3)),1,0) LRX_ODB=$(2)/$(3).odb LRX_SDC=$(4) LRX_DEF=$(BUILD)/$(1)/$(3).def \
  LRX_SLOW_LIBS="$(5)" LRX_FAST_LIBS="$(6)" \
  LRX_REPORT=$(BUILD)/$(1)/$(3).checks.txt $(PNR_DEF) $(LRX_ROOT)/flow/check_placed.tcl \
    > $(BUILD)/$(1)/$(3).checks.log 2>&1 && \
  python3 $(LRX_ROOT)/flow/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/$(3).def $(addprefix --lef ,$(7)) \
    --config $(LRX_ROOT)/flow/$(1)/config.mk --floorplan $(BUILD)/$(1)/floorplan/floorplan.mk \
    --checks $(BUILD)/$(1)/$(3).checks.txt --chains $(BUILD)/$(1)/scan/chains.txt $(if $(filter 3_place,$(3)),--legal)

# ---------------------------------------------------------------------------
# Equivalence of the last placed netlist of each level with the RTL that synthesis read
# The check runs in the build folder's real path, with its inputs one folder below.

EQ_BUILD = $(realpath $(BUILD))
LANE_EQ = $(EQ_BUILD)/lrx_lane/equivalence
CHIP_EQ = $(EQ_BUILD)/lrx_chip/equivalence
EQ_STAGE ?= 3_3_place_gp

# $(call equivalence_inputs,FOLDER,ODB,STAGES)
equivalence_inputs = \
  rm -rf $(1) && mkdir -p $(1)/in && cp -r $(3) $(1)/in/stages && \
  LRX_ODB=$(2) LRX_NETLIST=$(1)/in/net.v $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(1)/export.log 2>&1

flow-equivalence: chip-global-place
	$(call stage,$(LANE_BUILD)/equivalence.stamp,$(LANE_BUILD)/global_place.stamp $(EQUIVALENCE_SCRIPTS),\
	  $(call equivalence_inputs,$(LANE_EQ),$(LANE_RESULTS)/$(EQ_STAGE).odb,$(LANE_BUILD)/synth/stages) && \
	  $(call scan_off,$(LANE_EQ)) && \
	  $(call equivalence_reference,$(LANE_EQ),lrx_lane,$(STDCELL_SLOW),,$(LANE_BUILD)/synth/rtl/*.sv) && \
	  $(call equivalence_check,$(LANE_EQ),lrx_lane,$(STDCELL_SLOW),lane_clk core_clk))
	$(call stage,$(CHIP_BUILD)/equivalence.stamp,$(CHIP_BUILD)/global_place.stamp $(EQUIVALENCE_SCRIPTS) \
	  $(LRX_ROOT)/flow/pads_as_wires.py,\
	  $(call equivalence_inputs,$(CHIP_EQ),$(CHIP_RESULTS)/$(EQ_STAGE).odb,$(CHIP_BUILD)/synth/stages) && \
	  $(call scan_off,$(CHIP_EQ)) && \
	  $(call equivalence_reference,$(CHIP_EQ),lrx_chip,$(CHIP_LIBS),lrx_lane,$(CHIP_BUILD)/synth/rtl/*.sv) && \
	  $(call pads_as_wires,$(CHIP_EQ)) && \
	  $(call equivalence_check,$(CHIP_EQ),lrx_chip,$(CHIP_LIBS),$(CHIP_CLOCKS)))

CHIP_CLOCKS = core_clk lane0_clk lane1_clk lane2_clk lane3_clk ref_clk dac_clk spi_sclk

# The checker takes pad cells as opaque, so the scan enable would reach the flops from a free pad output.
# Both designs are therefore compared with every signal pad as a wire, which holds scan_en low at the flops.
pads_as_wires = \
  python3 $(LRX_ROOT)/flow/pads_as_wires.py $(1)/in/ref.v $(1)/in/ref_pads.v && mv $(1)/in/ref_pads.v $(1)/in/ref.v && \
  python3 $(LRX_ROOT)/flow/pads_as_wires.py $(1)/in/net.v $(1)/in/net_pads.v && mv $(1)/in/net_pads.v $(1)/in/net.v

# ---------------------------------------------------------------------------
# Whole runs

flow-place:
	$(MAKE) -f $(LRX_ROOT)/flow/flow.mk chip-place LANE_VIEW_STAGE=3_place

ci-flow: chip-global-place flow-equivalence flow-early

# Sign-off's early checks of both levels at both grades on the placed DEF; all run, and any failing fails the
# target
flow-early: chip-global-place
	cd $(LRX_ROOT) && status=0; \
	for grade in "" _150; do \
	  signoff run signoff/lrx_lane$$grade.toml --early $(LANE_BUILD)/3_3_place_gp.def || status=1; \
	  signoff run signoff/lrx_chip$$grade.toml --early $(CHIP_BUILD)/3_3_place_gp.def || status=1; \
	done; \
	exit $$status

# Layout pictures of the placed levels for the run records
flow-pictures:
	mkdir -p $(LRX_ROOT)/runs
	LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF)" LRX_DEF=$(LANE_BUILD)/3_place.def LRX_PNG=$(LRX_ROOT)/runs/lrx_lane_place.png \
	  LRX_WIDTH=240 $(PICTURE) $(LRX_ROOT)/flow/picture.tcl > $(LANE_BUILD)/picture.log 2>&1
	LRX_LEFS="$(TECH_LEF) $(STDCELL_LEF) $(CHIP_LEFS)" LRX_DEF=$(CHIP_BUILD)/3_place.def \
	  LRX_PNG=$(LRX_ROOT)/runs/lrx_chip_place.png LRX_WIDTH=420 $(PICTURE) $(LRX_ROOT)/flow/picture.tcl > $(CHIP_BUILD)/picture.log 2>&1

# ---------------------------------------------------------------------------
# Scan: chains stitched after global placement, taken off again for the equivalence check, and the shift
# simulation of every chain on the placed netlists

SCAN_STITCH := $(LRX_ROOT)/flow/scan_stitch.tcl
SCAN_SIM := $(LRX_ROOT)/scripts/scan_shift_sim.py
SCAN_SIM_STAGE ?= 3_place
SCAN_SIM_BUILD := $(BUILD)/scan_sim

# $(call scan_off,FOLDER): the netlist in FOLDER/in/net.v without its stitching
scan_off = \
  python3 $(LRX_ROOT)/flow/scan_off.py $(1)/in/net.v $(1)/in/net_scan_off.v > $(1)/scan_off.log && \
  mv $(1)/in/net_scan_off.v $(1)/in/net.v

.PHONY: scan-sim

scan-sim: $(if $(filter 3_place,$(SCAN_SIM_STAGE)),chip-place,chip-global-place)
	$(call stage,$(SCAN_SIM_BUILD)/scan_sim.stamp,$(LANE_BUILD)/global_place.stamp $(CHIP_BUILD)/global_place.stamp \
	  $(wildcard $(LANE_BUILD)/place.stamp $(CHIP_BUILD)/place.stamp) $(SCAN_SIM),\
	  mkdir -p $(SCAN_SIM_BUILD) && \
	  LRX_ODB=$(LANE_RESULTS)/$(SCAN_SIM_STAGE).odb LRX_NETLIST=$(SCAN_SIM_BUILD)/lrx_lane.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(SCAN_SIM_BUILD)/export_lane.log 2>&1 && \
	  LRX_ODB=$(CHIP_RESULTS)/$(SCAN_SIM_STAGE).odb LRX_NETLIST=$(SCAN_SIM_BUILD)/lrx_chip.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(SCAN_SIM_BUILD)/export_chip.log 2>&1 && \
	  python3 $(SCAN_SIM) --build $(SCAN_SIM_BUILD) --threads $(THREADS) \
	    --lane $(SCAN_SIM_BUILD)/lrx_lane.v --lane-chains $(LANE_BUILD)/scan/chains.txt \
	    --chip $(SCAN_SIM_BUILD)/lrx_chip.v --chip-chains $(CHIP_BUILD)/scan/chains.txt \
	    --lib $(STDCELL_SLOW) --lib $(IO_SLOW) --lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib)

# ---------------------------------------------------------------------------
# Own checks beside sign-off: flat timing, outputs after reset, netlist latency, port clocks, clock trees,
# IR drop sum
# OWN_DATA=final reads sign-off's netlists and parasitics of the routed levels. OWN_DATA=placed reads the
# placed databases with estimated parasitics and ideal clocks instead, until routed data exists.

.PHONY: own-checks own-placed-data own-flat-timing own-reset-x own-latency own-port-clocks own-clock-tree own-ir-sum

# The signed-off chip that the own checks read: release 2.0's unless a later stage names another layout,
# its chains and its sign-off folder
FINAL_CHIP_RESULTS ?= $(CHIP_RESULTS)
FINAL_CHIP_BUILD ?= $(CHIP_BUILD)
FINAL_CHIP_CHAINS ?= $(CHIP_BUILD)/scan/chains.txt
CHIP_SIGNOFF ?= $(BUILD)/signoff/lrx_chip

OWN_DATA ?= final
OWN_BUILD ?= $(BUILD)/own_checks
OWN_TIMEOUT ?= 1800
OWN_CORNERS := slow_1p08V_125C fast_1p32V_m40C
OWN_LIBS_slow_1p08V_125C := $(STDCELL_SLOW),$(IO_SLOW),$(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
OWN_LIBS_fast_1p32V_m40C := $(STDCELL_FAST),$(IO_FAST),$(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v $(KIT_VERILOG)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(LRX_ROOT)/views/bondpad_70x70.v

ifeq ($(OWN_DATA),placed)
OWN_LANE_NETLIST := $(OWN_BUILD)/placed/lrx_lane.v
OWN_CHIP_NETLIST := $(OWN_BUILD)/placed/lrx_chip.v
OWN_LANE_SPEF := $(OWN_BUILD)/placed/lrx_lane.spef
OWN_CHIP_SPEF := $(OWN_BUILD)/placed/lrx_chip.spef
OWN_PROPAGATED ?= 0
OWN_INPUTS := own-placed-data
else
OWN_LANE_NETLIST := $(BUILD)/signoff/lrx_lane/layout/final.v
OWN_CHIP_NETLIST := $(CHIP_SIGNOFF)/layout/final.v
OWN_LANE_SPEF := $(BUILD)/signoff/lrx_lane/parasitics/{corner}.spef
OWN_CHIP_SPEF := $(CHIP_SIGNOFF)/parasitics/{corner}.spef
OWN_PROPAGATED ?= 1
OWN_INPUTS :=
endif

# Every check runs, and any failing fails the target
own-checks:
	status=0; \
	for check in own-flat-timing own-reset-x own-latency own-port-clocks own-clock-tree own-ir-sum; do \
	  $(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk $$check OWN_DATA=$(OWN_DATA) || status=1; \
	done; \
	exit $$status

# Placed stand-ins: netlists and placement-estimated parasitics, one file for both corners
own-placed-data:
	mkdir -p $(OWN_BUILD)/placed
	for level in lrx_lane lrx_chip; do \
	  LRX_ODB=$(BUILD)/$$level/orfs/results/ihp-sg13g2/$$level/base/3_place.odb LRX_LIB=$(STDCELL_SLOW) \
	  LRX_SPEF=$(OWN_BUILD)/placed/$$level.spef LRX_NETLIST=$(OWN_BUILD)/placed/$$level.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/placed_parasitics.tcl > $(OWN_BUILD)/placed/$$level.log 2>&1 || exit 1; \
	done

# Functional mode at each grade's period; shift and capture at the tester's 40 ns serve both grades
own-flat-timing: $(OWN_INPUTS)
	python3 $(LRX_ROOT)/flow/flat_timing.py --pnr "$(PNR_DEF)" --script $(LRX_ROOT)/flow/flat_timing.tcl \
	  --chip-netlist $(OWN_CHIP_NETLIST) --lane-netlist $(OWN_LANE_NETLIST) \
	  --chip-spef $(OWN_CHIP_SPEF) --lane-spef $(OWN_LANE_SPEF) \
	  $(foreach grade,$(GRADES),--mode func_$(grade)=$(LRX_ROOT)/constraints/lrx_chip_func.sdc,$(LRX_ROOT)/constraints/lrx_chip_flat_func.sdc \
	    --grade func_$(grade)=$(grade):$(grade_period_$(grade))) \
	  --mode shift=$(LRX_ROOT)/constraints/lrx_chip_shift.sdc --mode capture=$(LRX_ROOT)/constraints/lrx_chip_capture.sdc \
	  $(foreach corner,$(OWN_CORNERS),--corner $(corner)=$(OWN_LIBS_$(corner))) \
	  --propagated $(OWN_PROPAGATED) --timeout $(OWN_TIMEOUT) --out $(OWN_BUILD)/flat_timing

# $(call reset_x,LEVEL,NETLISTS): the level's reset bench on its netlist, passed only by its own verdict line
reset_x = \
  mkdir -p $(OWN_BUILD)/reset_x/$(1) && cd $(OWN_BUILD)/reset_x/$(1) && \
  timeout $(OWN_TIMEOUT) $(NETLIST_SIM) --top $(1)_reset_tb $(LRX_ROOT)/tests/netlist/$(1)_reset_tb.sv $(2) \
    $(addprefix -v ,$(KIT_MODELS)) > sim.log 2>&1; \
  status=$$?; grep "RESET X" sim.log; test $$status -eq 0 && grep -q "^RESET X PASS" sim.log

own-reset-x: $(OWN_INPUTS)
	status=0; \
	( $(call reset_x,lrx_lane,$(OWN_LANE_NETLIST)) ) || status=1; \
	( $(call reset_x,lrx_chip,$(OWN_CHIP_NETLIST) $(OWN_LANE_NETLIST)) ) || status=1; \
	exit $$status

# Lanes as RTL by default; OWN_LATENCY_LANE=netlist takes the lane's netlist
OWN_LATENCY_LANE ?= rtl
own-latency: $(OWN_INPUTS)
	python3 $(LRX_ROOT)/flow/netlist_latency.py --root $(LRX_ROOT) --chip-netlist $(OWN_CHIP_NETLIST) \
	  $(if $(filter netlist,$(OWN_LATENCY_LANE)),--lane-netlist $(OWN_LANE_NETLIST)) \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --models $(LRX_ROOT)/tests/netlist/lrx_pad_cells.v $(LRX_ROOT)/tests/netlist/lrx_clock_gate_cells.v \
	    $(LRX_ROOT)/views/bondpad_70x70.v $(KIT_VERILOG)/sg13g2_sram/verilog/$(SRAM).v $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	  --period-ns $(foreach grade,$(GRADES),$(grade_period_$(grade))) \
	  --threads $(THREADS) --timeout $(OWN_TIMEOUT) --out $(OWN_BUILD)/latency

own-port-clocks: $(OWN_INPUTS)
	python3 $(LRX_ROOT)/flow/port_clocks.py --pnr "$(PNR_DEF)" --script $(LRX_ROOT)/flow/port_clocks.tcl \
	  --level "name=lrx_lane;top=lrx_lane;netlists=$(OWN_LANE_NETLIST);spef=$(OWN_LANE_SPEF);sdc=$(LANE_SDC)" \
	  --level "name=lrx_chip;top=lrx_chip;netlists=$(OWN_LANE_NETLIST),$(OWN_CHIP_NETLIST);spef=$(OWN_CHIP_SPEF);lane_spef=$(OWN_LANE_SPEF);sdc=$(CHIP_SDC)" \
	  $(foreach corner,$(OWN_CORNERS),--corner $(corner)=$(OWN_LIBS_$(corner))) \
	  --propagated $(OWN_PROPAGATED) --timeout $(OWN_TIMEOUT) --out $(OWN_BUILD)/port_clocks

# Insertion delay, skew, levels and buffers of every clock; only routed data has a tree to report
OWN_TREE_CLOCKS := $(CHIP_CLOCKS)
own-clock-tree: $(OWN_INPUTS)
	python3 $(LRX_ROOT)/flow/clock_report.py --pnr "$(PNR_DEF)" --script $(LRX_ROOT)/flow/clock_report.tcl \
	  --chip-netlist $(OWN_CHIP_NETLIST) --lane-netlist $(OWN_LANE_NETLIST) \
	  --chip-spef $(OWN_CHIP_SPEF) --lane-spef $(OWN_LANE_SPEF) --sdc $(CHIP_SDC) \
	  $(addprefix --clock ,$(OWN_TREE_CLOCKS)) --macro-cell $(SRAM) \
	  $(foreach corner,$(OWN_CORNERS),--corner $(corner)=$(OWN_LIBS_$(corner))) \
	  --propagated $(OWN_PROPAGATED) --timeout $(OWN_TIMEOUT) --out $(OWN_BUILD)/clock_tree

# Transition on the chip's scan enable and test-mode select trees (flow/tree_slew.tcl), which the
# functional constraints hold by case analysis, at the slow corner on sign-off's parasitics; SLEW_LIMIT
# replaces the constraints' data-path limit
.PHONY: tree-slew
TREE_SLEW_BUILD ?= $(BUILD)/tree_slew
TREE_SLEW_SPEF ?= $(CHIP_SIGNOFF)/parasitics/slow_1p08V_125C.spef
tree-slew:
	rm -rf $(TREE_SLEW_BUILD) && mkdir -p $(TREE_SLEW_BUILD)
	status=0; \
	LRX_ODB=$(FINAL_CHIP_RESULTS)/6_final.odb LRX_LIBS="$(CHIP_LIBS)" LRX_SDC=$(CHIP_SDC) LRX_SPEF=$(TREE_SLEW_SPEF) \
	  LRX_SLEW_LIMIT=$(SLEW_LIMIT) LRX_TREE_PORTS="scan_en test_mode" LRX_CORNER=slow \
	  LRX_REPORT=$(TREE_SLEW_BUILD)/lrx_chip.txt \
	  $(PNR_DEF) $(LRX_ROOT)/flow/tree_slew.tcl > $(TREE_SLEW_BUILD)/lrx_chip.log 2>&1 || status=1; \
	grep "^tree_slew:" $(TREE_SLEW_BUILD)/lrx_chip.log || { tail -5 $(TREE_SLEW_BUILD)/lrx_chip.log; status=1; }; \
	exit $$status

# Each grade's sign-offs, the 150 MHz grade's over its own workload
own-ir-sum:
	status=0; \
	$(foreach grade,$(GRADES),python3 $(LRX_ROOT)/flow/ir_drop_sum.py --grade $(grade) \
	  --chip $(if $(filter 133,$(grade)),$(CHIP_SIGNOFF),$(BUILD)/signoff/$(call grade_signoff,lrx_chip,$(grade)))/report.json \
	  --lane $(BUILD)/signoff/$(call grade_signoff,lrx_lane,$(grade))/report.json --out $(OWN_BUILD)/ir_drop/$(grade) || status=1;) \
	exit $$status

# Data net slew of both routed levels against their functional constraints' max transition, at the slow
# corner. The flow's own extraction is read unless SLEW_SPEF_LANE and SLEW_SPEF_CHIP name a SPEF of the slow
# corner, such as sign-off's; SLEW_LIMIT replaces the constraints' limit.
.PHONY: data-slew
DATA_SLEW_BUILD ?= $(BUILD)/data_slew
SLEW_SPEF_LANE ?=
SLEW_SPEF_CHIP ?=
SLEW_LIMIT ?=

# $(call data_slew,LEVEL,ODB,LIBS,SPEF)
data_slew = \
  LRX_ODB=$(2) LRX_LIBS="$(3)" LRX_SDC=$(LRX_ROOT)/constraints/$(1)_func.sdc LRX_SPEF=$(4) \
  LRX_SLEW_LIMIT=$(SLEW_LIMIT) LRX_LEVEL=$(1) LRX_MODE=func LRX_CORNER=slow LRX_REPORT=$(DATA_SLEW_BUILD)/$(1).txt \
    $(PNR_DEF) $(LRX_ROOT)/flow/data_slew.tcl > $(DATA_SLEW_BUILD)/$(1).log 2>&1 || status=1; \
  grep "^data_slew:" $(DATA_SLEW_BUILD)/$(1).log || { tail -5 $(DATA_SLEW_BUILD)/$(1).log; status=1; }

data-slew:
	rm -rf $(DATA_SLEW_BUILD) && mkdir -p $(DATA_SLEW_BUILD)
	status=0; \
	$(call data_slew,lrx_lane,$(LANE_RESULTS)/6_final.odb,$(STDCELL_SLOW),$(SLEW_SPEF_LANE)); \
	$(call data_slew,lrx_chip,$(FINAL_CHIP_RESULTS)/6_final.odb,$(CHIP_LIBS),$(SLEW_SPEF_CHIP)); \
	exit $$status

# Bus plan of the signed-off chip, written into the bus plan document for the run named by SIGNOFF_RUN
.PHONY: bus-plan
BUS_PLAN_BUILD := $(BUILD)/bus_plan
BUS_PLAN_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(CHIP_LEFS)
BUS_PLAN_SIGNOFF := $(BUILD)/signoff/lrx_chip

# $(call bus_plan_query,CHECK,LIBS,CORNER): slack and slew at every pin at one corner
bus_plan_query = \
  cd $(BUS_PLAN_BUILD) && BUS_LEFS="$(BUS_PLAN_LEFS)" BUS_LIBS="$(2) $(LRX_ROOT)/views/bondpad_70x70.lib" \
    BUS_NETLIST=$(BUS_PLAN_SIGNOFF)/layout/final.v BUS_SPEF=$(BUS_PLAN_SIGNOFF)/parasitics/$(3).spef \
    BUS_SDC=$(CHIP_SDC) BUS_CHECK=$(1) BUS_OUT=$(3).tsv \
    $(PNR_DEF) $(LRX_ROOT)/flow/bus_plan_slack.tcl > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }

# One table file per speed grade, timed at its core period: bus_plan_tables.rst at 133 MHz and
# bus_plan_tables_150.rst at 150 MHz
bus_plan_tables_133 := bus_plan_tables.rst
bus_plan_tables_150 := bus_plan_tables_150.rst

# $(call bus_plan_grade,GRADE)
define bus_plan_grade
rm -rf $(BUS_PLAN_BUILD) && mkdir -p $(BUS_PLAN_BUILD)
export LRX_CORE_PERIOD=$(grade_period_$(1)) && $(call bus_plan_query,max,$(CHIP_LIBS),slow_1p08V_125C)
export LRX_CORE_PERIOD=$(grade_period_$(1)) && $(call bus_plan_query,min,$(CHIP_FAST_LIBS),fast_1p32V_m40C)
python3 $(LRX_ROOT)/flow/bus_plan.py --def $(CHIP_BUILD)/final.def $(addprefix --lef ,$(BUS_PLAN_LEFS)) \
  --slow $(BUS_PLAN_BUILD)/slow_1p08V_125C.tsv --fast $(BUS_PLAN_BUILD)/fast_1p32V_m40C.tsv \
  --out $(BUS_PLAN_BUILD)/bus_plan.tsv --rst $(LRX_ROOT)/doc/$(bus_plan_tables_$(1)) --run $(SIGNOFF_RUN) \
  --grade "$(1) MHz ($(grade_period_$(1)) ns)"
endef

bus-plan:
	@test -n "$(SIGNOFF_RUN)" || { echo "bus-plan: give SIGNOFF_RUN, the run whose sign-off outputs are read"; exit 1; }
	$(call bus_plan_grade,133)
	$(call bus_plan_grade,150)

# Results tables for integration, from both levels' sign-off reports and the own checks. OWN_CHECKS_RUN names
# the run that made the own checks' outputs when it is not SIGNOFF_RUN.
.PHONY: results
results:
	@test -n "$(SIGNOFF_RUN)" || { echo "results: give SIGNOFF_RUN, the run whose sign-off outputs are read"; exit 1; }
	python3 $(LRX_ROOT)/flow/results.py --signoff $(BUILD)/signoff --own-checks $(OWN_BUILD) --run $(SIGNOFF_RUN) \
	  $(if $(OWN_CHECKS_RUN),--own-run $(OWN_CHECKS_RUN)) --out $(LRX_ROOT)/doc/results_tables.rst \
	  --command "make -f flow/flow.mk results SIGNOFF_RUN=$(SIGNOFF_RUN)"
	python3 $(LRX_ROOT)/flow/results.py --signoff $(BUILD)/signoff --own-checks $(OWN_BUILD) --run $(SIGNOFF_RUN) \
	  $(if $(OWN_CHECKS_RUN),--own-run $(OWN_CHECKS_RUN)) --out $(LRX_ROOT)/doc/results_tables_150.rst \
	  --config lrx_lane=lrx_lane_150 --config lrx_chip=lrx_chip_150 \
	  --command "make -f flow/flow.mk results SIGNOFF_RUN=$(SIGNOFF_RUN)"

# Glitch immunity of the control pins of the receiving cells, by ngspice on the kit's cell netlists
.PHONY: glitch-immunity
GLITCH_BUILD := $(BUILD)/glitch
GLITCH_THREADS ?= 3

glitch-immunity:
	rm -rf $(GLITCH_BUILD) && mkdir -p $(GLITCH_BUILD)
	python3 $(LRX_ROOT)/flow/glitch_immunity.py --out $(GLITCH_BUILD) --threads $(GLITCH_THREADS) \
	  > $(GLITCH_BUILD)/table.txt; status=$$?; cat $(GLITCH_BUILD)/table.txt; exit $$status

# ---------------------------------------------------------------------------
# Crosstalk of the routed levels against the bound of 0.3 of the supply (specification, "Crosstalk bound"):
# the flow's extraction of each routed database before its metal fill, which the extraction would take as
# grounded shields, with every coupling kept, and the glitch of every victim at both corners. A report
# that ends on anything but its verdict fails.
.PHONY: crosstalk crosstalk-lane crosstalk-chip
CROSSTALK_BOUND := 0.3
CROSSTALK_BUILD ?= $(BUILD)/crosstalk

# $(call crosstalk_measure,ODB,TAG,SLOW_LIBS,FAST_LIBS,SDC[,TARGET_BOUND]); with a target bound it also lists
# the nets over that bound for the repair
crosstalk_measure = \
  mkdir -p $(CROSSTALK_BUILD) && cd $(CROSSTALK_BUILD) && \
  LRX_ODB=$(1) LRX_SPEF=$(2).spef $(PNR_DEF) $(LRX_ROOT)/tools/extract_couplings.tcl > $(2).extract.log 2>&1 && \
  for corner in slow fast; do \
    libs="$(3)"; [ $$corner = fast ] && libs="$(4)"; \
    LRX_ODB=$(1) LRX_LIBS="$$libs $(LRX_ROOT)/views/bondpad_70x70.lib" LRX_SDC=$(5) \
      LRX_SPEF=$(2).spef LRX_PORT_DRIVER=sg13g2_buf_4/X \
      LRX_VICTIMS=$(2).$$corner.victims.tsv LRX_EDGES=$(2).$$corner.edges.tsv \
      $(PNR_DEF) $(LRX_ROOT)/flow/crosstalk_nets.tcl > $(2).$$corner.log 2>&1 & \
  done; wait && \
  status=0; \
  for corner in slow fast; do \
    python3 $(LRX_ROOT)/flow/crosstalk_report.py --spef $(2).spef --bound $(CROSSTALK_BOUND) \
      --victims $(2).$$corner.victims.tsv --edges $(2).$$corner.edges.tsv \
      --tag "$(2) $$corner" --report $(2).$$corner.txt \
      $(if $(6),--targets $(2).$$corner.targets.tsv --target-bound $(6)) > $(2).$$corner.out; \
    tail -1 $(2).$$corner.out; \
    grep -q "^crosstalk: PASS" $(2).$$corner.out || status=1; \
  done; \
  exit $$status

crosstalk-lane:
	$(call crosstalk_measure,$(LANE_RESULTS)/5_route.odb,lrx_lane,$(STDCELL_SLOW),$(STDCELL_FAST),$(LANE_SDC))

crosstalk-chip:
	$(call crosstalk_measure,$(FINAL_CHIP_RESULTS)/5_route.odb,lrx_chip,$(CHIP_LIBS),$(CHIP_FAST_LIBS),$(CHIP_SDC))

crosstalk:
	status=0; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk crosstalk-lane || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk crosstalk-chip || status=1; \
	exit $$status

# Clock trees of the routed levels on the flow's own extraction, for judging a layout before sign-off. The
# chip's is the final report's, at each corner's capacitance (chip-final).
.PHONY: flow-clock-tree
FLOW_CLOCK_BUILD := $(BUILD)/flow_clock_tree

flow-clock-tree:
	rm -rf $(FLOW_CLOCK_BUILD) && mkdir -p $(FLOW_CLOCK_BUILD)
	for level in lrx_lane lrx_chip; do \
	  LRX_ODB=$(BUILD)/$$level/orfs/results/ihp-sg13g2/$$level/base/6_final.odb LRX_NETLIST=$(FLOW_CLOCK_BUILD)/$$level.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_netlist.tcl > $(FLOW_CLOCK_BUILD)/$$level.log 2>&1 || exit 1; \
	done
	ln -s $(CHIP_BUILD)/6_final_slow.spef $(FLOW_CLOCK_BUILD)/lrx_chip_slow_1p08V_125C.spef
	ln -s $(CHIP_BUILD)/6_final_fast.spef $(FLOW_CLOCK_BUILD)/lrx_chip_fast_1p32V_m40C.spef
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk own-clock-tree OWN_BUILD=$(FLOW_CLOCK_BUILD) \
	  OWN_CHIP_NETLIST=$(FLOW_CLOCK_BUILD)/lrx_chip.v OWN_LANE_NETLIST=$(FLOW_CLOCK_BUILD)/lrx_lane.v \
	  OWN_CHIP_SPEF=$(FLOW_CLOCK_BUILD)/lrx_chip_{corner}.spef OWN_LANE_SPEF=$(LANE_RESULTS)/6_final.spef

# Release 3.0's power target: sign-off's chip power over the workload at the typical corner, less the pads,
# at most 15% below run 45's 32.28 mW, with the pads within 1% of run 45's, which the board's loads set
.PHONY: own-power
POWER_CORE_MAX_MW := 27.4
POWER_PAD_MW := 61.24
POWER_PAD_TOLERANCE := 0.01

# Beside the target, every grade's power by class from its sign-off's instance table and activity, and each lane
# instance on the chip workload at that grade's period (lane-power). flow/power_grades.py holds each breakdown
# to its report, so the breakdown is written without that check and reads a run whose figures differ.
OWN_POWER := $(OWN_BUILD)/power
own_power_signoff = $(BUILD)/signoff/$(call grade_signoff,$(1),$(2))

# $(call own_power_classes,GRADE)
own_power_classes = \
  python3 $(LRX_ROOT)/flow/power_breakdown.py --instances $(call own_power_signoff,lrx_chip,$(1))/power/instances.tsv \
    --netlist $(call own_power_signoff,lrx_chip,$(1))/layout/final.v \
    --lane-report $(call own_power_signoff,lrx_lane,$(1))/report.json \
    --activity-tcl $(call own_power_signoff,lrx_chip,$(1))/activity/activity.tcl --period-ns $(grade_period_$(1)) \
    --out $(OWN_POWER)/classes_$(1).tsv > $(OWN_POWER)/breakdown_$(1).txt || \
    { echo "own-power: the breakdown at $(1) MHz failed:"; tail -1 $(OWN_POWER)/breakdown_$(1).txt; status=1; }; \
  $(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk lane-power POWER_GRADE=$(1) > $(OWN_POWER)/lanes_$(1).txt 2>&1 || \
    { echo "own-power: the lanes at $(1) MHz failed:"; tail -3 $(OWN_POWER)/lanes_$(1).txt; status=1; };

# $(call own_power_grade,GRADE): the arguments of one grade for flow/power_grades.py
own_power_grade = --grade $(1) $(call own_power_signoff,lrx_chip,$(1))/report.json \
  $(call own_power_signoff,lrx_lane,$(1))/report.json $(OWN_POWER)/classes_$(1).tsv \
  $(subst $(space),$(comma),$(foreach lane,0 1 2 3,$(call power_grade_build,$(1))/lane$(lane).json))

own-power:
	mkdir -p $(OWN_POWER) && rm -f $(OWN_POWER)/classes_*.tsv
	status=0; \
	python3 $(LRX_ROOT)/flow/power_target.py --report $(CHIP_SIGNOFF)/report.json \
	  --lane-report $(BUILD)/signoff/lrx_lane/report.json --core-max-mw $(POWER_CORE_MAX_MW) \
	  --pad-mw $(POWER_PAD_MW) --pad-tolerance $(POWER_PAD_TOLERANCE) --out $(OWN_POWER)/summary.txt || status=1; \
	$(foreach grade,$(GRADES),$(call own_power_classes,$(grade))) \
	python3 $(LRX_ROOT)/flow/power_grades.py $(foreach grade,$(GRADES),$(call own_power_grade,$(grade))) \
	  --out $(OWN_POWER)/grades.txt || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# The own checks of a release, after both levels' sign-off: the checks above on sign-off's netlists and
# parasitics, scan shift through every chain of the routed levels, the bond list, the signal layers,
# utilization, the reset trees, crosstalk, data-net transition at both levels, the transition on the
# chip's scan enable and test-mode trees, and the flow's final report against the 150 MHz sign-off. Every
# check runs, and any failing fails the target.
.PHONY: release-checks routed-scan-sim
ROUTED_SCAN_BUILD := $(OWN_BUILD)/scan_sim

routed-scan-sim:
	rm -rf $(ROUTED_SCAN_BUILD) && mkdir -p $(ROUTED_SCAN_BUILD)
	LRX_ODB=$(LANE_RESULTS)/6_final.odb LRX_NETLIST=$(ROUTED_SCAN_BUILD)/lrx_lane.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(ROUTED_SCAN_BUILD)/export_lane.log 2>&1
	LRX_ODB=$(FINAL_CHIP_RESULTS)/6_final.odb LRX_NETLIST=$(ROUTED_SCAN_BUILD)/lrx_chip.v \
	  $(PNR_DEF) $(LRX_ROOT)/flow/export_netlist.tcl > $(ROUTED_SCAN_BUILD)/export_chip.log 2>&1
	python3 $(SCAN_SIM) --build $(ROUTED_SCAN_BUILD) --threads $(THREADS) \
	  --lane $(ROUTED_SCAN_BUILD)/lrx_lane.v --lane-chains $(LANE_BUILD)/scan/chains.txt \
	  --chip $(ROUTED_SCAN_BUILD)/lrx_chip.v --chip-chains $(FINAL_CHIP_CHAINS) \
	  --lib $(STDCELL_SLOW) --lib $(IO_SLOW) --lib $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

release-checks:
	status=0; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk own-checks OWN_DATA=final || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk routed-scan-sim || status=1; \
	python3 $(LRX_ROOT)/flow/check_bond_list.py --layout $(FINAL_CHIP_BUILD)/final.def --lef $(IO_LEF) || status=1; \
	python3 $(LRX_ROOT)/flow/check_signal_layers.py --def $(FINAL_CHIP_BUILD)/final.def || status=1; \
	for level in $(LANE_BUILD):$(LANE_BUILD) $(FINAL_CHIP_BUILD):$(CHIP_BUILD); do \
	  python3 $(LRX_ROOT)/flow/utilization.py --def $${level%%:*}/final.def \
	    $(addprefix --lef ,$(STDCELL_LEF) $(CHIP_LEFS)) \
	    --core "$$(sed -n 's/^export CORE_AREA = //p' $${level#*:}/floorplan/floorplan.mk)" || status=1; \
	done; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk chip-reset-report || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk crosstalk || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk data-slew \
	  SLEW_SPEF_LANE=$(BUILD)/signoff/lrx_lane/parasitics/slow_1p08V_125C.spef \
	  SLEW_SPEF_CHIP=$(CHIP_SIGNOFF)/parasitics/slow_1p08V_125C.spef || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk tree-slew || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk own-power || status=1; \
	$(MAKE) --no-print-directory -f $(LRX_ROOT)/flow/flow.mk chip-report-against-signoff || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# Power over the chip testbench's workload at the typical corner, for judging a layout before sign-off: the
# workload on the netlist of the stage's database (the lanes as the routed lane's netlist, or RTL with
# POWER_LANE=rtl), the SAIF of every net, then the power of each instance in sign-off's columns and its
# breakdown by class. The placement's estimate is read before routing (POWER_STAGE=3_place, 4_cts), and the
# flow's final extraction on the routed database (6_final).
# Like the other reports it reads the databases as they stand. POWER_CHIP_RESULTS, POWER_CHIP_SPEF,
# POWER_LANE_RESULTS and POWER_LANE_VIEWS name another build's. The breakdown counts each lane with the
# lane's sign-off report (POWER_LANE_REPORT), as sign-off does.
# POWER_GRADE=150 runs the workload at that grade's core period, into a folder of its own, and counts the lane
# by its sign-off of that grade.
.PHONY: chip-power-activity chip-power lane-power
POWER_STAGE ?= 6_final
POWER_LANE_STAGE ?= 6_final
POWER_LANE ?= netlist
POWER_GRADE ?= 133
POWER_PERIOD := $(grade_period_$(POWER_GRADE))
POWER_CHIP_RESULTS ?= $(FINAL_CHIP_RESULTS)
POWER_LANE_RESULTS ?= $(LANE_RESULTS)
POWER_LANE_VIEWS ?= $(LANE_BUILD)/views
POWER_LANE_REPORT ?= $(BUILD)/signoff/$(call grade_signoff,lrx_lane,$(POWER_GRADE))/report.json
power_grade_build = $(BUILD)/power/$(POWER_STAGE)$(if $(filter-out 133,$(1)),_$(1))
POWER_BUILD ?= $(call power_grade_build,$(POWER_GRADE))
POWER_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_CHIP_LIBS := $(POWER_TYP) $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(POWER_LANE_VIEWS)/lrx_lane_typ.lib $(LRX_ROOT)/views/bondpad_70x70.lib
# $(call power_parasitics,STAGE,SPEF): the final extraction after routing, the placement's estimate before it
power_parasitics = $(if $(filter 6_final,$(1)),$(2),placement)
POWER_MODELS := $(LRX_ROOT)/tests/netlist/lrx_pad_cells.v $(LRX_ROOT)/tests/netlist/lrx_clock_gate_cells.v \
  $(LRX_ROOT)/views/bondpad_70x70.v $(KIT_VERILOG)/sg13g2_sram/verilog/$(SRAM).v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

chip-power-activity:
	test -f $(POWER_CHIP_RESULTS)/$(POWER_STAGE).odb
	test -f $(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb
	$(call stage,$(POWER_BUILD)/activity.stamp,$(POWER_CHIP_RESULTS)/$(POWER_STAGE).odb \
	  $(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb $(LRX_ROOT)/flow/workload_activity.py $(LRX_ROOT)/tools/flow.mk,\
	  mkdir -p $(POWER_BUILD) && \
	  LRX_ODB=$(POWER_CHIP_RESULTS)/$(POWER_STAGE).odb LRX_NETLIST=$(POWER_BUILD)/lrx_chip.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_netlist.tcl > $(POWER_BUILD)/export_chip.log 2>&1 && \
	  LRX_ODB=$(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb LRX_NETLIST=$(POWER_BUILD)/lrx_lane.v \
	    $(PNR_DEF) $(LRX_ROOT)/flow/write_netlist.tcl > $(POWER_BUILD)/export_lane.log 2>&1 && \
	  python3 $(LRX_ROOT)/flow/workload_activity.py --root $(LRX_ROOT) \
	    --simulator "$(call activity_sim,$(POWER_BUILD)/workload.saif,$(POWER_BUILD)/cells.v $(POWER_MODELS))" \
	    --saif $(POWER_BUILD)/workload.saif --period-ns $(POWER_PERIOD) \
	    --chip-netlist $(POWER_BUILD)/lrx_chip.v $(if $(filter netlist,$(POWER_LANE)),--lane-netlist $(POWER_BUILD)/lrx_lane.v) \
	    --liberty $(POWER_TYP) --cells $(POWER_BUILD)/cells.v --models $(POWER_MODELS) --out $(POWER_BUILD)/activity)

# The router's own power engine gives a register's clock pin half the internal power that OpenROAD's, and
# so sign-off's, gives it on the same activity (run 46), so the report reads the stage's DEF in OpenROAD
# unless POWER_OPENROAD is set empty.
POWER_OPENROAD ?= 1
OPENROAD_POWER = openroad -exit -no_init -no_splash -threads $(THREADS)
POWER_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(IO_LEF) $(SRAM_DIR)/lef/$(SRAM).lef $(POWER_LANE_VIEWS)/lrx_lane.lef

# $(call power_def,ODB,DEF) writes the DEF where OpenROAD reads it; $(call power_program,ODB,DEF,LEFS) is
# the report's program with the layout that it reads
power_def = $(if $(POWER_OPENROAD),LRX_ODB=$(1) LRX_DEF=$(2) $(PNR_DEF) $(LRX_ROOT)/flow/write_def.tcl > $(2).log 2>&1 &&)
power_program = $(if $(POWER_OPENROAD),LRX_DEF=$(2) LRX_LEFS="$(3)" $(OPENROAD_POWER),LRX_ODB=$(1) $(PNR_DEF))

# The chip's extraction is the final timing report's at nominal capacitance, without the port nets
POWER_CHIP_SPEF ?= $(FINAL_CHIP_BUILD)/6_final_nominal.spef

chip-power: chip-power-activity
	$(if $(filter 6_final,$(POWER_STAGE)),test -f $(POWER_CHIP_SPEF))
	$(call power_def,$(POWER_CHIP_RESULTS)/$(POWER_STAGE).odb,$(POWER_BUILD)/lrx_chip.def) \
	LRX_CORE_PERIOD=$(POWER_PERIOD) LRX_LIBS="$(POWER_CHIP_LIBS)" LRX_SDC=$(CHIP_SDC) \
	  LRX_PARASITICS=$(call power_parasitics,$(POWER_STAGE),$(POWER_CHIP_SPEF)) \
	  LRX_SAIF=$(POWER_BUILD)/workload.saif LRX_SCOPE=lrx_chip_tb/dut \
	  LRX_TABLE=$(POWER_BUILD)/instances.tsv LRX_SUMMARY=$(POWER_BUILD)/summary.json \
	  $(call power_program,$(POWER_CHIP_RESULTS)/$(POWER_STAGE).odb,$(POWER_BUILD)/lrx_chip.def,$(POWER_LEFS)) \
	  $(LRX_ROOT)/flow/power_report.tcl > $(POWER_BUILD)/power.log 2>&1 || { tail -5 $(POWER_BUILD)/power.log; exit 1; }
	grep "^power_report:" $(POWER_BUILD)/power.log | head -2
	python3 $(LRX_ROOT)/flow/power_breakdown.py --instances $(POWER_BUILD)/instances.tsv \
	  --netlist $(POWER_BUILD)/lrx_chip.v --lane-report $(POWER_LANE_REPORT) --report $(POWER_BUILD)/summary.json \
	  --saif $(POWER_BUILD)/workload.saif --saif-scope lrx_chip_tb/dut --period-ns $(POWER_PERIOD) \
	  --out $(POWER_BUILD)/classes.tsv \
	  > $(POWER_BUILD)/breakdown.txt; status=$$?; cat $(POWER_BUILD)/breakdown.txt; exit $$status

# Each lane instance of the chip on the chip workload's activity, on the lane's database and extraction
lane-power: chip-power-activity
	$(call power_def,$(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb,$(POWER_BUILD)/lrx_lane.def) true
	for lane in 0 1 2 3; do \
	  LRX_CORE_PERIOD=$(POWER_PERIOD) LRX_LIBS=$(POWER_TYP) LRX_SDC=$(LANE_SDC) \
	    LRX_PARASITICS=$(call power_parasitics,$(POWER_LANE_STAGE),$(POWER_LANE_RESULTS)/6_final.spef) \
	    LRX_SAIF=$(POWER_BUILD)/workload.saif LRX_SCOPE=lrx_chip_tb/dut/u_lane$$lane \
	    LRX_TABLE=$(POWER_BUILD)/lane$$lane.tsv LRX_SUMMARY=$(POWER_BUILD)/lane$$lane.json \
	    $(call power_program,$(POWER_LANE_RESULTS)/$(POWER_LANE_STAGE).odb,$(POWER_BUILD)/lrx_lane.def,$(TECH_LEF) $(STDCELL_LEF)) \
	    $(LRX_ROOT)/flow/power_report.tcl > $(POWER_BUILD)/lane$$lane.log 2>&1 || { tail -5 $(POWER_BUILD)/lane$$lane.log; exit 1; }; \
	  grep "^power_report: [0-9.]* mW" $(POWER_BUILD)/lane$$lane.log | sed "s/^power_report:/u_lane$$lane:/"; \
	done
