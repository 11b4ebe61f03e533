Run 15: whole sign-off of the chip
==================================

The chip's layout of run 14 (commit bdca6e8) was signed off whole with ``signoff run
signoff/lrx_chip.toml --record`` at commit c51b6f0, after the lane's whole run in the default folder
(SIGNOFF PASS, the same figures as run 13). The verdict is ``SIGNOFF FAIL lrx_chip: 28 passed; failed:
routing, drc``. Both misses now stand in ``signoff/pending``.

What changed against run 14 is the configuration and the shift-mode constraints, not the layout. The
configuration names views for every pad-ring cell and for the bond pad (a one-pin Liberty and model of our
own in ``views/``, since the platform ships none), the routed lane's GDS, and the 25 board-facing output pad
pins, and it leaves the kit's extra rules out as a release of this size does. The shift constraints now
time the tester's pins against the ``core_clk`` pin in a window of 5 to 15 ns for inputs and 5 ns before the
next edge for outputs. In run 14 the scan-in pads were timed against the lane clocks and missed hold by up
to 2.21 ns at the slow corner, and with a window starting at 0.5 ns the reset pin missed recovery at the
SPI output register by 0.88 ns. Paths between the lane clocks and ``core_clk`` in shift mode are bounded by
one period and carry no hold check, because every register takes its scan input there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, func
     - +0.596 ns
     - +0.980 ns
     - +0.759 ns
   * - Hold slack, func
     - +0.156 ns
     - +0.124 ns
     - +0.083 ns
   * - Setup slack, shift
     - +4.119 ns
     - +4.420 ns
     - +4.565 ns
   * - Hold slack, shift
     - +0.001 ns
     - +0.101 ns
     - +0.039 ns

Other figures: static drop 0.129 % on VDD and 0.110 % on VSS against the chip's 2 %, power 91.8 mW on
``test=workload`` at the typical corner (64.3 mW of it in the pads), clock skew 1.08 ns over the die with port
skew within 0.07 ns at the DAC and return-lane registers, clock slew 105 ps, mutants 26 of 30 and 17 of 20,
coverage 99.2 % of lines and 98.3 % of branches, 19,749 cells at synthesis.

Excerpt of the report::

    PASS  slack        48 of 48 items passed, 83 s
    PASS  crossings    16 of 16 items passed, 83 s
    PASS  gatesim      24 of 24 items passed, 359 s
    FAIL  routing      5 of 6 items passed, 362 s
            fail top_layer: 58 nets above Metal5: core_clk on TopMetal2 at 985.000 105.000 um, ...
    PASS  lvs          23 of 23 items passed, 845 s
    FAIL  drc          3 of 4 items passed, 1038 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL lrx_chip (not signed off): 28 passed; failed: routing, drc

The routing miss is the chip's 58 signal ports, each a pin on the kit's TopMetal2 bond pad; the router put
no signal wire above Metal5, which ``flow/check_signal_layers.py`` confirms on the final DEF (and fails on a
copy with one TopMetal1 segment added). The requirements put TopMetal1 and TopMetal2 to the grid and the
ring, so the locked top layer misstates the requirement for the padded level. The density miss is real:
global GatPoly density is 12.74 % against 15 %, because the core is full of cells and little of the die is
left for the poly filler.

Not run here: the kit's extra DRC rules, and the shift hold at the slow corner has only 1 ps of margin.

Both whole runs were repeated on the same layouts at commit 4f308fd, with the two chip items in
``signoff/pending`` and the figures compared with ``runs/signoff.csv``::

    SIGNOFF PASS lrx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF OPEN lrx_chip (not signed off): 29 passed; open: routing, drc; not applicable: frozen, rebuilt, faults
