Run 07: clock gates at synthesis
================================

Synthesis is asked for clock gates with a test enable (``sg13g2_slgcp_1``), and the scan swap ties the test
enable of every inferred gate to ``scan_en``. With the committed functional constraints, synthesis put in no
gate at either level, so the placements of runs 04 to 06 have scan flops and no clock gates. These builds,
on the RTL of run 06, looked for the cause. Each was a synthesis alone, with a copy of the constraints changed
as the table says.

.. list-table::
   :header-rows: 1

   * - Level
     - Constraints
     - Clock gates
     - Cells at synthesis
   * - lane
     - functional, as committed
     - none
     - 1,307
   * - lane
     - clocks only, no port delays
     - none
     -
   * - lane
     - functional without its exceptions
     - none
     -
   * - lane
     - ``test_mode`` and ``scan_en`` free, with the reset bound and crossings kept
     - none
     -
   * - lane
     - ``test_mode`` and ``scan_en`` free, reset bound removed, crossings kept
     - 5 gates, 23 bits
     -
   * - lane
     - ``test_mode`` held at 0, ``scan_en`` free, reset bound removed
     - none
     -
   * - chip
     - ``test_mode`` and ``scan_en`` free, reset bound removed, crossings kept
     - 580 gates, 2,537 bits
     - 16,120 (against 24,655)

Gates appear only where ``test_mode`` is not held by case analysis and no exception covers the paths from
the reset inputs. The reset reaches most enables through the synchronizers' clears, so the bound on it
keeps every such enable as a multiplexer. With ``test_mode`` free, the clock muxes pass ``core_clk`` into
every domain, and the chip's estimate then misses 7.5 ns by 5.19 ns on the SPI chip select's recovery under
``core_clk``.

Clock gating therefore needs constraints of its own for synthesis. A last build kept test_mode free but
cut the test clock at the clock muxes' test inputs (set_disable_timing), so that each domain keeps its
own clock, and left the reset unbounded: the chip then met 7.5 ns in the estimate with 0.41 ns to spare and
had 578 gates for 2,529 bits. Run 08 takes this into the flow. Note that gating changes the cell count
much: the chip's synthesis fell from 24,655 to about 16,000 cells.
