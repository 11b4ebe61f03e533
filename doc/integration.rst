Electrum-LRX integration notes
==============================

Electrum-LRX is built in two levels. The lane partition ``lrx_lane`` is hardened once and placed four
times in the chip ``lrx_chip``, which holds the pad ring, the eight SRAMs and the rest of the logic.
Both levels have their own constraints, sign-off configuration and limits, and the chip reads the
lane only through its views.

Levels and views
----------------

``make handoff`` gathers the views of both levels into ``build/handoff/lrx_lane`` and
``build/handoff/lrx_chip``. Every file keeps its level's name, as in the table for the lane.

===================  ================================  =============================================
view                 lane file                         made from
===================  ================================  =============================================
GDS                  ``lrx_lane.gds``                  the routed and filled lane
abstract             ``lrx_lane.lef``                  the routed lane, occupied layers blocked
Liberty, per corner  ``lrx_lane_slow.lib``,            the routed lane on extracted wires
                     ``lrx_lane_typ.lib``,
                     ``lrx_lane_fast.lib``
SPEF, per corner     ``lrx_lane_slow.spef`` and so on  the extraction behind each Liberty file
netlist              ``lrx_lane.v``                    the final database, scan chain stitched
SDC, per mode        ``lrx_lane_func.sdc``,            the level's constraints, as sign-off reads
                     ``lrx_lane_shift.sdc``,           them
                     ``lrx_lane_capture.sdc``
===================  ================================  =============================================

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). The lane's
views are written by ``make -f flow/flow.mk lane-handoff``, one session a corner, so that no view takes
another corner's delays. Each session reads the routed lane, extracts its wires, times the clocks
through the built tree, and writes a timing model whose arcs start at the lane's clock pins. The chip
adds its own clock latency up to those pins. The abstract blocks every layer that the lane uses,
Metal1 to Metal4 for signals, and shows the supply pins on TopMetal1.

The chip reads whatever views the last lane build left in ``build/lrx_lane/views``. Landing checks
build them from the globally placed lane and ``make -f flow/flow.mk flow-place`` from the detailed
placement, both without GDS and SPEF. Only ``lane-handoff`` writes them from the routed lane, so
``make handoff`` belongs after ``make signoff`` and names the lane's GDS and SPEF as missing after any
earlier-stage build.

The chip's own views are expected under the same names in ``build/lrx_chip/views``, and its GDS as
``build/lrx_chip/final.gds``. The chip's back end is being finished, and no flow target writes these
files yet, so ``make handoff`` fails and names each of them.

Clocks
------

Every clock enters on its own pad and is asynchronous to the others. The specification gives the
periods and the interface specification the windows at the pins.

=============  ======  ===============================================  ===================
clock          side    drives                                           forwarded output
=============  ======  ===============================================  ===================
core_clk       south   deskew, packet path, registers, lane read sides
lane0..3_clk   west    each lane's capture and elastic buffer write
ref_clk        north   return-lane transmitter                          ret_clk_out (north)
dac_clk        east    converter FIFO read side, DAC output registers   dac_clk_out (east)
spi_sclk       south   SPI shift register
=============  ======  ===============================================  ===================

Both forwarded clocks are their source clock inverted, so the receiver captures on the forwarded
rising edge half a period after launch. ``dac_clk_out`` is taken from the same tree leaf as the
``dac_d`` registers and passes a centring delay. The window holds at the pins, so the board traces
of ``dac_d``, ``dac_frame`` and ``dac_clk_out`` should be matched in length. ``ret_clk_out`` is a
plain inverted ``ref_clk``. In shift and capture mode a clock mux at each domain root selects
``core_clk``, so the tester drives only ``core_clk``.

Reset and test pins
-------------------

``rst_n`` resets every domain asynchronously and must be held low with every clock running for the
minimum length that the interface specification gives. Each domain then leaves reset through its
own synchronizer. The soft resets are register bits and need no pins.

``test_mode`` and ``scan_en`` must be tied low in use. With ``test_mode`` high, every domain reset
and the SPI chip-select clear come straight from ``rst_n``, and each chip scan input is enabled. The
16 scan chains enter on ``lane0_d`` to ``lane2_d`` and ``lane3_d[0]`` and leave on ``dac_d``. Chains
0, 5, 10 and 15 begin with the own chains of lanes 0 to 3. The shift simulation of run 09 gives the
chain lengths.

Power pads
----------

The bond list gives every supply pad with its net and lead.

======  ============================  ===============================================
net     pads                          feeds
======  ============================  ===============================================
IOVDD   two west, two east            pad ring at 3.3 V
IOVSS   two west, two east            pad ring ground
VDD     one north, one south          core ring and grid at 1.2 V
VSS     one north, one south          core ground
======  ============================  ===============================================

The core ring and grid use TopMetal1 and TopMetal2 and are fed from the north and south core pads.
Metal5 straps over the SRAMs reach their Metal4 supply pins, and each lane connects on TopMetal1.
The static drop limit is shared between the levels, as the specification gives.

Where the results are
---------------------

``make signoff`` rebuilds the lane to its routed views and the chip to its final database, and then
runs sign-off of both levels, the own checks, the shift simulation on the final netlists and the bond list check.
A stage of the flow is redone whenever the content of its inputs has changed, so from a clean
checkout every stage runs. The target fails when any check fails, after running all of them, and
it fails as long as the chip's flow writes no GDS.

==================================  ====================================================
result                              place
==================================  ====================================================
hand-off views                      ``build/handoff/LEVEL``
sign-off verdict and figures        ``build/signoff/LEVEL/report.json``
own checks                          ``build/own_checks``, one folder a check
shift simulation                    ``build/scan_sim``
chip timing after each stage        ``build/lrx_chip/STAGE.timing.txt``
run records and the table of runs   ``runs/``
==================================  ====================================================

The lane's last recorded whole sign-off (run 11) passed every layout check and failed on items of the
configuration and the testbench, which that record lists. The chip has not been through a whole
sign-off yet.
