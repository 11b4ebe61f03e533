Run 12: the chip from placement to GDS
=======================================

The chip was taken from its placed database through the clock tree, global and detailed routing, the final
report and the GDS with ``make -f flow/flow.mk chip-gds`` at commit eb41f74, on the routed lane views of
run 11. The stages and their hooks are ``chip-cts``, ``chip-global-route``, ``chip-route``, ``chip-final``
and ``chip-gds`` in ``flow/flow.mk`` and ``flow/lrx_chip/``. Timing after each stage is read one corner a
session (``flow/lrx_chip/report_timing.tcl``), with estimated wires up to global routing and extracted
ones after it.

Clock tree
----------

The first tree clocked every register of ``core_clk`` through up to 45 cells (3.3 to 4.2 ns at the slow
corner), most of them single inverters that delay the branches without clock gates to the gated ones.
Buffers up to 300 um apart (``CTS_BUF_DISTANCE``) cut it to 27 levels and 2,419 buffers, from 2,825, and the
slow-corner setup slack at global routing rose from +0.46 to +0.89 ns. Sign-off's ``clocks`` check passes
on both trees.

Three nets are no longer left to the tree builder:

- The SRAM clock pins are taken off the tree before it is built and fed afterwards from the pad's net by a
  trunk of three ``sg13g2_buf_8`` up the column's middle and one ``sg13g2_buf_4`` in each pair's channel.
  The SRAMs are then clocked 3.3 ns after the pin at the slow corner, about 2 ns ahead of the bank input
  registers, which covers their 0.91 ns of hold without delay cells.
- The tree builder led each lane clock round its lane through four inverters (0.4 ns), because no rows lie
  between a lane and its pads. That delay fell on the hold of the lane data inputs, so each lane clock pin is
  wired straight to its pad again.
- The placer's repairs had removed the two delay gates and the drive buffer of both forwarded clocks, as
  spare buffers. They are now kept from global placement on (``flow/lrx_chip/keep_forwarding.tcl``). With
  the tree built the DAC data sat 0.7 ns late in its window at the slow corner (setup slack 0.76 ns, hold
  2.10 ns), so one more ``sg13g2_dlygate4sd3_1`` is put ahead of the drive buffer.

The lane views carry 0.56 ns of insertion delay, and the lanes' ``core_clk`` pins come out at 4.39 to 4.96 ns
(slow corner, derated), which puts their registers among the chip's own (bank input registers about 5.3 ns).

Routing
-------

Global routing first overflowed by 5,900 tracks with the usual adjustments (0.65 on Metal2 and 0.5 on
Metal3), all in the 92 um strip east of the SRAM column, where the read data, the playout and the converter
FIFO meet the DAC region (40 um wide, along the core's east edge). The adjustments are now 0.3 on Metal2 and
Metal3 and 0.1 above, set in the global routing hook so that placement keeps the platform's. That left 1,152
tracks over the adjusted capacity on 592 gcell edges, 3 of them short of tracks, all at
(1310, 1537) to (1336, 1562) um inside the DAC region. Detailed routing then finished with no violation
in 10 s on 8 threads, so it was accepted. The strip's width comes from the floorplan generator.

Antenna repair found 68 nets at global routing and 6 after the first detailed route, and none after the
second. A ``sg13g2_antennanp`` stands beside each lane input pin and each gate that a lane output drives
(160 cells), since the lane abstract has no antenna figures.

.. image:: lrx_chip_final.png
   :width: 120

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS func slow / fast (ns)
     - Hold WNS func slow / fast (ns)
     - Hold WNS shift slow / fast (ns)
     - DAC setup / hold slack, slow (ns)
   * - Clock tree (estimated wires)
     - +0.923 / +0.694
     - +0.227 / +0.100
     - -2.087 / -0.734
     - +1.272 / +1.450
   * - Global route (estimated wires)
     - +0.885 / +0.657
     - +0.202 / +0.097
     - -2.027 / -0.694
     - +1.137 / +1.523
   * - Final (extracted)
     - +1.407 / +0.795
     - +0.113 / +0.019
     - -1.063 / -0.227
     - +1.428 / +1.624

Every shift-mode hold miss is a lane data pad that carries scan-in, timed against its lane clock with 0.5 ns
of hold while the chain's first register is clocked about 4 ns later from ``core_clk``. In functional mode
the same pins reach those scan inputs as a ``lane_clk`` to ``core_clk`` path. Delay on these nets would
cost the functional setup that the same paths must keep, so the constraints must say which clock the
tester's scan-in follows. This is written down for the constraints and not repaired in the layout.

GDS
---

The kit's seal ring (``sealring.py``) is merged with the cells, pads, bond pads, SRAMs and the lane GDS,
then Activ and GatPoly filler is added where no cell lies (``flow/lrx_chip/fill_feol.py``, 3.7% and 1.6% of
the die), then the kit's metal fill. The kit's own Activ and GatPoly filler had not finished after 15 minutes
at 14.7 GB, and was stopped. Supply pads have a 5 um I/O filler on each outer side and 10 um between the
two of a pair.
