Run 14: the chip's sign-off on the filled layout
=================================================

The chip was rebuilt from its clock tree to the GDS at commit bdca6e8 (run 12's layout with the SRAM clock
buffers named apart from their nets, metal fill in the database and the Activ and GatPoly filler kept off
the seal ring's corners). The whole sign-off was run twice. With ``signoff/lrx_chip.toml`` as committed
(``build/chip_signoff/full.log``, 4 minutes) every layout check stopped while loading the DEF, because the
configuration names no view of the pad-ring cells or the bond pads::

    ERROR slack        0 of 1 items passed, 2 s
            error run: openroad exited with 1: [WARNING ODB-0092] error: unknown library cell referenced
            (bondpad_70x70) for instance (IO_BOND_u_pads.u_pad_core_clk)
    PASS  bench        22 of 22 items passed, 28 s
    SIGNOFF FAIL lrx_chip (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, ...

So that the layout could be judged, it was run again on a scratch copy of the configuration that adds views
of the pad cells and the bond pad and lists the output pads' board-facing pins, as written down for the
configuration's owner, and leaves out the kit's extra rules (``build/chip_signoff/trial2.log``, 14 minutes). That copy named the kit's pad model,
whose inout pad pin stops the bench from elaborating, so the checks that simulate (bench, rtl, equiv,
gatesim, power, ir) did not run there.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12 layout
     - Run 14 layout
   * - structure, parasitics
     - error (a buffer named as its net), 0 of 3
     - pass, 3 of 3
   * - drc
     - 3 of 9: GFil.g, GFil.d (2 at the seal ring's corner), M2Fil.h to M5Fil.h (15 windows, 20.1 to 24.4%)
     - 3 of 4: GFil.g (global GatPoly 12.74%, limit 15%)
   * - lvs
     - 23 of 24
     - 23 of 24 (lrx_lane needs its signed-off GDS named)
   * - routing
     - 5 of 6
     - 5 of 6 (58 bond-pad ports on TopMetal2)
   * - placement, grid, antenna, clocks, electrical, corners, constrained, exceptions
     - pass
     - pass

Timing on the extracted layout, as sign-off reads it:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - Setup slack, functional mode
     - +0.596 ns
     - +0.980 ns
     - +0.759 ns
   * - Hold slack, functional mode
     - +0.156 ns
     - +0.124 ns
     - +0.083 ns
   * - Setup slack, shift mode
     - +2.761 ns
     - +5.460 ns
     - +6.786 ns
   * - Hold slack, shift mode
     - -2.206 ns
     - -1.227 ns
     - -0.691 ns
   * - Mean ``core_clk`` arrival at the registers
     - 2.762 ns
     - 1.762 ns
     - 1.196 ns

Clock skew reads 1.083 ns, port skew 0.673 ns and the worst clock-pin slew 105 ps, within the clocks
check. Die 1,710 x 2,920 um, core 1,009 x 2,215 um, utilization 58.0%, cell area 678,324 um2, signal wire
2,283 mm with 251,205 vias, no router violation.

Power and IR drop were run on their own afterwards, with the project's pad model in the same scratch
configuration (``build/chip_signoff/power.log``): 87.1 mW, of which 64.3 mW in the pads driving their
10 pF loads and 9.4 mW in the clock tree, and a static drop of 1.55 mV (0.13%) on the worse rail, fed from
the supply pads' TopMetal2 pins, against the chip's 2%. The lane's own power counts only as its Liberty
states it, so both are estimates.

The shift-mode hold misses are the 12 scan-in lane pads of run 12, whose constraints time them against the
lane clocks. The global GatPoly density cannot reach 15% with the core full of cells: the filler takes the
11% of the die that no cell covers. Metal fill in the database with shapes down to 1 um raised Metal2 to
Metal5 above 25% in every 800 um window. The 785 ``Pad.fR`` markers where a bond pad meets its I/O cell are
the kit's and not counted.

From ``build/chip_signoff/trial2.log``::

    FAIL  slack        45 of 48 items passed, 57 s
            fail hold/shift/slow_1p08V_125C: -2.2056 ns (at least 0), lane1_d[1] to
            u_deskew.g_lane[1].u_fifo.storage[45][9]$_DFFE_PP_/SCD; 12 of 15742 endpoints miss
    PASS  electrical   19 of 19 items passed, 54 s
    PASS  clocks       16 of 16 items passed, 143 s
    FAIL  routing      5 of 6 items passed, 274 s
            fail top_layer: 58 nets above Metal5: core_clk on TopMetal2 at 985.000 105.000 um, ...
    ERROR lvs          23 of 24 items passed, 643 s
            error inside/lrx_lane: nothing shows that this macro is clean: give its SPICE as netlist, or give
            its gds and sign that off first
    FAIL  drc          3 of 4 items passed, 836 s
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
