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

# Placement, with the scan chains stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(LRX_ROOT)/flow/scan_stitch.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
# Slew repair aims 25% under the constraints' max transition, as at the chip, since its last pass sees
# global-route estimates, which fall short of sign-off's extraction of the routed wires
export SLEW_MARGIN = 25

# Clock tree: port buffers and capture beside the pins first, sink clusters within the fanout limit of 8
export PRE_CTS_TCL = $(LRX_ROOT)/flow/lrx_lane/pre_cts.tcl
export LRX_TREE_PORTS = scan_en test_mode
export CTS_CLUSTER_SIZE = 8

# Repair after the tree: the port budgets are read again against it, so the flow's own repair is skipped
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LRX_ROOT)/flow/lrx_lane/post_cts.tcl
export LRX_LANE_SDC = $(SDC_FILE)

# Routing and antennas
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export PRE_DETAIL_ROUTE_TCL = $(LRX_ROOT)/flow/lrx_lane/pre_detail_route.tcl

# Fill: decap cells break the Metal1 spacing rule beside routed wires
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
