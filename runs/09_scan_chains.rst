Run 09: scan chains stitched in both levels
===========================================

The chains are now stitched by location right after global placement, in the stock flow's post-global-placement
hook (``flow/scan_stitch.tcl``). The lane has one chain from ``scan_in`` to ``scan_out``. The chip has 16 chains
from the core side of the lane data pads (``lane0_d`` to ``lane2_d`` and ``lane3_d[0]``) to the DAC pads. Chains
0, 5, 10 and 15 begin with lane 0 to 3, whose chain is the first pad's. Each chip chain takes a band of the core
from north to south, and each clock root's flops within it are walked in strips, west to east. A lockup latch
(``sg13g2_dllrq_1``) sits where rising-edge flops of two clock roots meet, a synchronizer's first stage is always
followed by its own last stage, and the lane's falling-edge capture flops follow its rising-edge ones. Test mode
gates each chip scan input and selects the chain's end at its DAC pad. Both levels were built with
``make -f flow/flow.mk scan-sim LANE_VIEW_STAGE=3_place`` at commit aaa7943, with four threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Chains
     - 1
     - 16
   * - Flops in a chain
     - 287
     - 518 to 528 (lanes included)
   * - Shift cycles of a chain
     - 286
     - 518 to 528
   * - Lockup latches
     - 0
     - 7
   * - Setup WNS, slow corner, detailed placement
     - +2.000 ns
     - +1.097 ns
   * - Hold WNS, fast corner, before hold repair
     - +0.169 ns
     - +0.019 ns
   * - Forwarded outputs, detailed placement (``forwarded_wns_ns``)
     -
     - -5.132 ns

The shift simulation (``scripts/scan_shift_sim.py``, in the simulator on the detailed-placement netlists with
cell models from Liberty) shifted random data through every chain, twice its length and 16 cycles more, and every
bit came out unchanged after the chain's shift cycles. A chain that holds a falling-edge flop after a rising-edge
one takes a cycle less than its flop count, since both flops pass a bit in the same cycle.

The first build fed the chip's scan inputs straight from the pads. Functional timing then traced the lane data
pads into the first scan flops of the twelve chains without a lane (``lane2_d[4]`` to
``u_deskew.g_lane[3].u_fifo.storage[7][13]``, -3.50 ns, -40.99 ns in all), because case analysis on
``scan_en`` does not stop the path into a scan flop's scan input. With an AND gate on ``test_mode`` at each input
the chip came back to +1.097 ns.

Not yet judged: hold on the shift paths, since the flow's constraints hold ``scan_en`` at 0 and the clock tree is
not built. The DAC pads' muxes add about 0.2 ns to the functional DAC outputs, which the forwarded clock's
centring delay must absorb.
