Run 08: both levels with clock gates
====================================

Synthesis now reads the functional constraints with the reset bound left out, and then each level's
additions for synthesis, which leave ``test_mode`` free and cut the test clock at the clock muxes (run 07).
Layout and sign-off read the functional constraints whole. The scan swap ties the test enable of every
inferred gate to the scan enable, following the tie buffers that synthesis shares between gates, and the
placed-design check traces the scan enable back through buffers and inverter pairs to one source for all
flops and gates. Both levels were rebuilt with ``make -f flow/flow.mk ci-flow`` and ``flow-place`` at
commit 894c7ce.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Clock gates (``sg13g2_slgcp_1``, 4 to 8 bits each)
     - 3
     - 655 (375 in the chip's own logic, 70 in each deskew FIFO)
   * - Cells at synthesis
     - 1,257 (287 registers)
     - 15,561 (5,417 registers), 20,589 with the four lanes
   * - Die
     - 118.6 x 464.9 um
     - 1,600 x 2,920 um
   * - Setup WNS, slow corner, global placement
     - +2.016 ns
     - +0.328 ns
   * - Setup WNS, slow corner, detailed placement
     - +2.020 ns
     - +1.505 ns
   * - Hold WNS, fast corner, before hold repair
     - +0.174 ns
     - +0.016 ns
   * - Equivalence of the globally placed netlists
     - EQUIVALENT
     - EQUIVALENT
   * - Run time, ``flow-place`` after ``ci-flow``
     - 26 s for both
     -

The chip's die is narrower than in run 06 (1,660 um), because the width is set for 50% utilization from the
synthesized area, which fell by 60,000 um2. Synthesizing the deskew unit alone at the three accepted depths,
with the same gating and a 7.5 ns clock, gave 4,778 cells at depth 16, 6,787 at depth 32 and 10,797 at
depth 64 (estimates of synthesis, not placed). With gates in, the chip therefore stays near 24,600 cells
even at depth 64, short of the plan's 30,000.
