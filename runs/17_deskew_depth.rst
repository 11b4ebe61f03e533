Run 17: deskew depth for the planned size
=========================================

The deskew depth is the design's sizing parameter (16 to 64 characters per lane, a multiple of 8 in this
RTL). The first synthesis of run 04 (commit 5d28b89, depth 32) gave 29,893 cells for the chip with its four
lanes, within 0.4% of the planned 30,000. That synthesis had put in no clock gate, because the constraints
held ``test_mode`` by case analysis (run 07). Once clock gates were in (run 08, commit 894c7ce), the same
RTL gave 20,589 cells, since each gate replaces the feedback multiplexers of up to eight registers, and most
of the chip's registers sit in enabled banks such as the deskew FIFOs.

.. list-table::
   :header-rows: 1

   * - Build
     - Depth
     - Chip logic
     - Lane, each
     - Chip in all
   * - Run 04, no clock gates
     - 32
     - 24,665
     - 1,307
     - 29,893
   * - Run 08, clock gates
     - 32
     - 15,561
     - 1,257
     - 20,589
   * - Flow run at commit 45fa338, clock gates
     - 64
     - 19,687
     - 1,282
     - 24,815

Synthesized alone with clock gates, the deskew unit gave 4,778 cells at depth 16, 6,787 at 32 and 10,797 at
64 (these three are estimates from synthesis of the unit alone, not placed). No depth inside the accepted
range reaches 30,000 with the gates in, and 64 comes nearest, so the chip uses 64 (commit 45fa338). The
tolerated skew does not grow past 26 characters above a depth of 32, so the extra depth only adds margin
against overflow. The whole sign-off of run 15 counts 19,749 cells in the chip's synthesized netlist and
1,282 in the lane's.
