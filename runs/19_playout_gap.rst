Run 19: playout gap across the SRAM column, and shift-mode hold
==================================================================

Run 12 left 1,152 tracks of global-route overflow on 592 gcell edges, nearly all on the upright layers
(Metal2 818, Metal4 284) in the 92 um east strip between the SRAM column and the east pads, around
(1310, 1537) um. The detailed router cleaned it up, but only after long passes. We counted the cells in the
strip on the placed database of that run: the converter FIFO (576 storage flops and its read multiplexer)
was spread from y = 900 to 2,100 um because the strip had no room for it, the DAC output registers sat in
their 40 um region in the middle, and several hundred repair buffers lay along the strip. Every storage bit
ran to the read multiplexer beside the DAC registers, so the upright wiring piled up at the ends of the DAC
region. The strip was sized from cell area, but its limit is wiring.

Fix
---

The floorplan generator now opens a playout gap across the SRAM column, centred on the DAC clock pad, with
two bank pairs below and two above. The playout, the converter FIFO and the DAC output registers get regions
in the gap, the DAC registers at its east edge. Each size comes from the nets that must cross it, with two
routing layers each way and 40% of their tracks free for through nets:

=====================  ================================================  ==========
dimension              nets that cross it                                size (um)
=====================  ================================================  ==========
east strip             128 read bits of the lower half, 30 control       110.88
                       nets, 18 DAC outputs
gap height             576 FIFO storage bits and 256 read bits entering  510.30
                       from the strips (cell area alone asks 261)
=====================  ================================================  ==========

The 40% share was found on the way. With half of the tracks free (run 19a) the overflow sat on the
TopMetal1 stripe columns inside the gap, whose via stacks down to the Metal1 rails take tracks from Metal3
and Metal5 every 3.78 um. The lanes' east channel went from 5 to 10 um, and the deskew region now stays
between the control and return bands. Metal3 to Metal5 keep the platform's 0.05 adjustment. Metal2 keeps
0.3, with its reason in the hook.

The same runs showed that shift-mode hold was never repaired. In shift mode the DAC, reference and SPI
domains run on core_clk through their clock muxes, so the Gray-pointer crossings into core_clk become
same-clock paths between different branches of the tree (-0.162 ns at the fast corner in run 19a). A new
session after the clock tree, ``flow/lrx_chip/shift_hold.tcl``, reads the shift constraints and repairs hold
with a 0.2 ns margin. The old 1 ps shift hold at the lane pins came from a lane-clock input window of
0.5 ns that did not match the tester's 5 to 15 ns; the shift constraints now use the tester's window there too.

Runs
----

Each step ran from the floorplan (or from the clock tree) to global routing on commit 54003b2 plus the
changes named. Timing is the flow's own report at global routing, slow and fast corner.

======  ==============================================  ============  ============  ============  ============
run     change                                          overflow      func setup    func hold     shift hold
                                                        (tracks)      slow (ns)     fast (ns)     fast (ns)
======  ==============================================  ============  ============  ============  ============
12      floorplan of run 12                             1,152         +0.885        +0.097        not reported
19a     gap from cell area, strip 89.76 um              209           +0.322        +0.073        -0.162
19b     Metal3 at the platform's 0.05                   52            +0.036        -0.215        -0.215
19c     strip 110.88 um (40% share)                     51            -3.741        -0.229        -0.229
19d     gap from its crossing nets                      3             +0.773        +0.088        -0.010
19e     shift hold repair with 0.2 ns margin            4             routed below
19f     lane channel 10 um, deskew region clamped       0             routed below
======  ==============================================  ============  ============  ============  ============

The negative figures of 19b and 19c came with overflow still in the gap and were not examined further. In
19f the router's final report gives no congestion on any layer, and it wrote no congestion report after its
repairs, which it does only where some remains. 19g repeated 19f with the constraints of commit dccaa0d and
gave the same figures.

======================================  ==========  ===========
flow report after extraction (19g)      run 12      run 19g
======================================  ==========  ===========
func setup slow / fast (ns)             +1.407      +1.415 / +0.785
func hold slow / fast (ns)              +0.019      +0.255 / +0.072
shift setup slow / fast (ns)                        +3.213 / +4.132
shift hold slow / fast (ns)                         +0.139 / +0.033
detailed-route violations               0           0
core utilization (flow/utilization.py)  58%         60.5%
======================================  ==========  ===========

Unchecked here: sign-off's own timing and the DRC of this layout, which come with the whole run. The SRAM
column now has one gap, so flow/bus_plan.py's strips were drawn for the earlier floorplan and the bus plan is
regenerated from the final layout.
