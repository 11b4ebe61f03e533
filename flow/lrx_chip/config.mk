# Chip: layout settings by stage

LRX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LRX_LEVEL_BUILD ?= $(LRX_ROOT)/build/lrx_chip
LRX_LANE_VIEWS ?= $(LRX_ROOT)/build/lrx_lane/views
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

export DESIGN_NAME = lrx_chip
export PLATFORM = ihp-sg13g2
export SYNTH_NETLIST_FILES = $(LRX_LEVEL_BUILD)/synth/lrx_chip.v
export SDC_FILE = $(LRX_ROOT)/constraints/lrx_chip_func.sdc
export CORNERS = slow fast

# Macros: the SRAM banks and the lane partition's views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(LRX_LANE_VIEWS)/lrx_lane.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(LRX_LANE_VIEWS)/lrx_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(LRX_LANE_VIEWS)/lrx_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib $(LRX_LANE_VIEWS)/lrx_lane_typ.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds

# Floorplan: die, pad ring, macros and regions from the generator, scan flops before the grid
-include $(LRX_LEVEL_BUILD)/floorplan/floorplan.mk
export FOOTPRINT_TCL = $(LRX_LEVEL_BUILD)/floorplan/floorplan.tcl
export POST_FLOORPLAN_TCL = $(LRX_ROOT)/flow/scan_swap.tcl
export PDN_TCL = $(LRX_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Pads drive the ports and must never serve as buffers
export DONT_BUFFER_PORTS = 1
export DONT_USE_CELLS = sg13g2_IOPad*

# Placement, with the scan chains stitched by location after global placement, then the trees built and the
# spare cells placed
export POST_GLOBAL_PLACE_TCL = $(LRX_ROOT)/flow/scan_stitch.tcl
export PRE_RESIZE_TCL = $(LRX_ROOT)/flow/lrx_chip/pre_resize.tcl
export LRX_CLOCK_GATE_SPLIT_UM = 200
export LRX_TREE_PORTS = rst_n scan_en test_mode
export LRX_TRUNK_PINS = rst_req_n
export LRX_TREE_LAYERS = Metal4-Metal5
# Trunk stages of 150 um at the chip: stages of 250 um placed clear of the SRAMs spanned up to 413 um in
# run 38 and were routed up to 750 um around them, and four of them stayed over the crosstalk bound
export LRX_TRUNK_STEP_UM = 150
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LRX_ROOT)/flow/lrx_chip/keep_forwarding.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.1
# Slew repair aims 25% under the constraints' max transition: its last pass sees global-route estimates,
# and routed nets reach up to a third more slew in sign-off's extraction at the slow corner, most of them
# long ones on Metal5
export SLEW_MARGIN = 25

# Clock tree, routing and final stages
include $(LRX_ROOT)/flow/lrx_chip/backend.mk
