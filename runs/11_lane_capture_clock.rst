Run 11: a clock branch of its own for the lane capture
======================================================

In run 10 the capture registers hung on the balanced ``lane_clk`` tree, four inverters below the clock mux
for the rising-edge registers and five for the falling-edge ones, about 0.55 and 0.65 ns at the slow corner.
The lane data inputs then needed that much hold delay. They now get their own branch: after the tree is
built, one ``sg13g2_buf_8`` beside the mux drives the upper two pins' registers (4 clock pins) and another
the lower three (6 clock pins), the falling-edge registers through their own clock inverters, and the tree
cells left without loads are removed (``flow/lrx_lane/capture_clock.tcl``). A first try put each buffer
in the middle of its registers, so the mux drove both long wires and the branch came out later than the
tree (0.62 and 0.73 ns). Beside the mux it reads 0.47 and 0.60 ns.

The scan chain was stitched by then (run 09), and ``scan_in`` reached its first flop with no buffer, since
the port buffers are placed before the chain exists. Sign-off's ``electrical`` failed on it
(``port_buffers: 1 ports meet logic with no buffer or pad between: scan_in``). Before the tree, every
switching input whose loads are not all buffers or inverters now gets a buffer beside its pin
(``flow/lrx_lane/pre_cts.tcl``). A second try failed ``structure``, because the buffer and its net had one
name, which the netlist reader refuses. The lane was rebuilt with ``make -f flow/flow.mk lane-handoff`` at
commit 4d54d51, and the whole sign-off was run again.

.. image:: lrx_lane_route.png
   :width: 80

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 10
     - Run 11
   * - Setup slack, functional mode, slow corner
     - +1.985 ns
     - +1.972 ns
   * - Setup slack, shift mode, slow corner
     - +8.517 ns
     - +8.510 ns
   * - Hold slack, functional mode, fast and slow corner
     - +0.139, +0.161 ns
     - +0.093, +0.331 ns
   * - Hold slack, shift mode, fast and slow corner
     - +0.157, +0.435 ns
     - +0.093, +0.331 ns
   * - Capture register clock arrival, slow corner
     - about 0.55 ns
     - 0.428 ns (mean of ``lane_clk`` registers 0.596 ns)
   * - Port skew (``lane_clk``, limit 0.4 ns)
     - 0.072 ns
     - 0.167 ns
   * - Cell area, utilization
     - 29,045 um2, 57.8%
     - 29,101 um2, 57.9%
   * - Signal wire, vias
     - 51,373 um, 11,578
     - 55,005 um, 11,622
   * - Router violations, DRC, LVS, antennas
     - 0, pass, pass, 0
     - 0, pass, pass, 0
   * - Static drop, either rail
     - 0.27 mV (0.02%)
     - 0.22 mV (0.02%)

The worst hold path in both modes at the fast corner is now ``u_capture.rise_half[0]`` into the scan input of
``u_capture.pair[4]``, since the capture registers are clocked 0.17 ns ahead of the rest. The pin-timed hold
of the lane data inputs, read on the final DEF with the views' SPEF in OpenROAD, is +0.48 to +0.61 ns at the
slow corner and +0.29 to +0.34 ns at the fast one. The wire grew by 3,600 um with the stitched chain, whose order was
chosen at global placement, before the capture registers moved to their pins.

From ``build/lane_signoff/full.log``::

    PASS  structure    6 of 6 items passed, 2 s
    FAIL  sdc          20 of 21 items passed, 9 s
            fail output_delay/func: scan_out: [0, 3] ns against the mean clock arrival at slow_1p08V_125C
            (min at most 0, max at least 4.5)
    FAIL  equiv        3 of 5 items passed, 10 s
    FAIL  rtl          3 of 5 items passed, 89 s
    FAIL  crossings    1 of 2 items passed, 5 s
    FAIL  gatesim      18 of 22 items passed, 102 s
    FAIL  mutants      1 of 2 items passed, 196 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lrx_lane (not signed off): 21 passed; failed: mutants, gatesim, equiv, rtl, crossings, sdc, record

Every layout check passed again. Of the failures, ``sdc`` comes from the configuration's port entry for
``scan_out`` (4.5 ns) against the constraints' 3.0 ns, which mattered only once the chain drove it.
``equiv``, ``rtl`` and ``crossings`` need ``[[inserted]]`` and ``[[crossing]]`` entries, and with those and
a ``scan_out`` entry of its own, a scratch copy of the configuration passed ``structure``, ``crossings``,
``equiv``, ``rtl`` and ``sdc`` on this layout. ``gatesim`` fails the chip's SPI checks from a random start
(``CONTROL 0000 after the first write after rst_n``, ``spi_miso is 1 while spi_cs_n is high`` at 0 ns) for
the synthesized and the final lane netlist alike, and ``mutants`` are the bench's. ``record`` needs a run
with ``--record``. None of these was fixed in the layout.
