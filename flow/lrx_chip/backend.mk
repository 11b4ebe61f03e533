# Chip: layout settings from the clock tree to the GDS, by stage

LRX_CHIP_HOOKS = $(LRX_ROOT)/flow/lrx_chip

# Clock tree
# The kit's fanout limit of 8 holds on clock nets too. The skew bound keeps the tree builder from delaying
# branches on purpose for setup, which adds insertion delay that on-chip variation is then charged on.
export LRX_CLOCK_GATE_CELL = sg13g2_slgcp_1
# Slowest edge at a gated register's clock pin at the slow corner, on placement estimates, before a buffer
# goes behind its gate: 0.2 ns is about 0.13 ns at the typical corner for these cells, under sign-off's
# 0.15 ns with room for the routed wire
export LRX_GATED_SLEW = 0.18
# Every gate gets at least a buf_1 beside it: a gated leaf driven straight by the gate holds its level
# through about 6 kohm, and one of 12 fF took 0.307 of the supply at the slow corner from a neighbouring
# scan enable net (run 49), where the buffer's net to the gate is a few um long
export LRX_GATED_BUFFER_EVERY = 1
export LRX_CLOCK_SKEW_BOUND = 0.3
# A buffer at least every 500 um on the builder's upper nets: without it the builder left two-pin nets of
# 1.0 and 1.4 mm (one of ref_clk's, and core_clk's first leaf net), the two worst crosstalk victims of
# run 38 at the fast corner. A distance of 250 um took the core clock's insertion 0.32 ns further.
# 400 um took it 0.38 ns further with the builder's own cell sizes (2.60 ns mean at the slow corner).
export LRX_CLOCK_BUFFER_DISTANCE = 500
export CTS_ARGS = -sink_clustering_size 8
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(LRX_CHIP_HOOKS)/pre_cts.tcl
export POST_CTS_TCL = $(LRX_CHIP_HOOKS)/post_cts.tcl
export LRX_CHIP_SDC = $(LRX_ROOT)/constraints/lrx_chip_func.sdc

# Global route; its layer adjustments are set in the hook, so that placement keeps the platform's
export PRE_GLOBAL_ROUTE_TCL = $(LRX_CHIP_HOOKS)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(LRX_CHIP_HOOKS)/post_global_route.tcl
# Two-pin clear, scan enable and test-mode nets behind a buf_16 that still span more than twice the trunk
# step are split in two after global routing
export LRX_SPLIT_SPAN_UM = 300
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -verbose
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3

# Detailed route: fill cells go in first, without decap cells
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(LRX_CHIP_HOOKS)/pre_detail_route.tcl
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# Final: metal fill in the database, by the platform's rules, so that extraction sees it
export USE_FILL = 1

# GDS: the lane's and the SRAMs' layouts merged, the kit's seal ring around the die
export ADDITIONAL_GDS += $(LRX_LANE_VIEWS)/lrx_lane.gds
export SEAL_GDS = $(LRX_LEVEL_BUILD)/gds/sealring.gds
