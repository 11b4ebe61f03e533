Run 04: both levels placed with scan flops
===========================================

Both levels were rebuilt from an empty build folder at commit 5d28b89, first with ``make -f flow/flow.mk
ci-flow`` (synthesis, floorplan and global placement of the lane and the chip, the placed-design and floorplan
checks, equivalence, sign-off's early checks) and then with ``make -f flow/flow.mk flow-place`` (detailed
placement with setup repair, the chip timed against the lane's views from its detailed placement). A second
clean run gave the same figures. Four threads were used.

.. image:: lrx_chip_place.png
   :width: 300

.. image:: lrx_lane_place.png
   :width: 80

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - Lane, each of four
     - 1,307
     - 287
     - 23,166
   * - Deskew at depth 32
     - 11,559
     - 2,529
     - 203,037
   * - Framer and accept
     - 695
     - 133
     - 12,428
   * - Buffer manager and bank registers
     - 2,968
     - 783
     - 56,519
   * - Playout, converter FIFO, DAC output
     - 4,314
     - 941
     - 76,334
   * - Return lane
     - 2,532
     - 550
     - 44,553
   * - Control: clocks, resets, SPI, registers
     - 2,233
     - 455
     - 38,783
   * - Chip level, other
     - 364
     - 26
     - 4,273
   * - Chip in all, four lanes included
     - 29,893
     - 6,565
     - 528,590

The deskew unit is about three times the plan's estimate, and the chip comes within 0.4% of the planned
30,000 cells at a deskew depth of 32.

Floorplan and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Lane
     - Chip
   * - Die (um)
     - 120.5 x 464.9
     - 1,660 x 2,920
   * - Core utilization at placement
     - 56% (cells over core)
     - 54% (cells, lanes and SRAMs over core)
   * - Cells after detailed placement
     - 1,466
     - 28,769 (lanes as four macros)
   * - Scan flops, plain flops left
     - 287, 0
     - 5,413, 0
   * - Setup WNS and TNS, slow corner, global placement
     - +1.985 ns, 0
     - -0.578 ns, -3.286 ns
   * - Setup WNS and TNS, slow corner, detailed placement
     - +1.983 ns, 0
     - +0.071 ns, 0
   * - Hold WNS, fast corner, before hold repair
     - +0.173 ns
     - +0.019 ns
   * - Global placement overflow
     - 0.100
     - 0.097
   * - Run time, ``ci-flow`` from empty (both levels and both checks)
     - 33 s in all
     -
   * - Run time, ``flow-place`` after ``ci-flow``
     - 39 s in all
     -

The die height comes from the west pad column: 28 pads of 80 um, 5 um fillers beside each supply pad, two
180 um corners, and 140 um for the bond pads and the seal ring on each side give 2,920 um. The plan's
2,700 um left out the bond pads and seal ring space. The SRAM column stands at x = 784.8 um, east of the
core's centre (829.9 um), since the west units come to 471,000 um2 against 119,000 um2 in the east.

After detailed placement the worst setup path is the chip reset's bounded recovery path to the return lane
(+0.07 ns under its 5 ns bound, through a chain of slew buffers across the die). The worst core-clock path
is the SRAM read into the bank read register, +1.29 ns, with 5.41 ns clock-to-data. At global placement the
worst core-clock path ran from ``u_path.u_playout.read_request`` to ``u_path.u_buffer.bank_address[7][7]``
(-0.58 ns).

Not yet judged
--------------

The DAC outputs read -4.94 ns (``forwarded_wns_ns``) because ``dac_clk_out`` is ideal before the clock tree,
so it lacks its centring delay; the setup repair also spent effort on them. In shift and capture mode the
forwarded clocks are outputs timed as data, and they read -15.1 ns before the tree because the unbuffered
``core_clk`` net carries them. Hold is not repaired before the tree. No routing was done, so there is no DRC
count. Sign-off's early checks failed on both levels for port entries that the levels' configurations lack
(and, at the chip, the lane's views); with those entries added in a scratch configuration both gave SIGNOFF
PARTIAL, with lock, sdc, constrained and exceptions passing.
