# Lane partition: layout settings by stage

LRX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LRX_LEVEL_BUILD ?= $(LRX_ROOT)/build/lrx_lane

export DESIGN_NAME = lrx_lane
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(LRX_LEVEL_BUILD)/synth/lrx_lane.v
export SDC_FILE = $(LRX_ROOT)/constraints/lrx_lane_func.sdc
export CORNERS = slow fast

# Floorplan: size and pins from the generator, scan flops before the grid
-include $(LRX_LEVEL_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(LRX_LEVEL_BUILD)/floorplan/floorplan.tcl
export LOAD_ADDITIONAL_FILES = 0
export POST_FLOORPLAN_TCL = $(LRX_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(LRX_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
