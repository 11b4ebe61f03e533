Run 01: first placement of the lane partition
==============================================

The lane was synthesized from its committed RTL, given scan flops after the floorplan, and placed through
detailed placement at the functional constraints (7.5 ns core clock, 20 ns lane clock, 5% derates, 0.25 ns
setup uncertainty), with ``make -f flow/flow.mk lane-place`` at commit da155a2.

The floorplan generator fixes the core height at 457 um, so that the six pad-side pins sit 80 um apart on the
west edge in the pads' order, and sizes the width for 55% utilization at synthesis with 20% growth for scan
and repair. The core-side pins are centred on the east edge.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after placement (scan flops, ties, port buffers)
     - 1,379
   * - Cell area
     - 27,541 um2 in a 49,617 um2 core
   * - Scan flops
     - 283, no plain flop left
   * - Setup WNS at the slow corner
     - +2.018 ns
   * - Hold WNS at the fast corner, before any hold repair
     - +0.172 ns

The worst setup paths are the reset request's recovery into the two reset synchronizers (4.49 ns to spare
under the 5 ns bound) and the core-side port paths. Nothing in the lane needed a change. The placed-design
check first failed here on ``rst_req_n`` having no input delay (``check_setup``), which the lane constraints
then gave it against ``core_clk``, beside the bound that the crossing keeps.
