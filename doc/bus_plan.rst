Bus plan
========

The chip's long buses carry data west to east from the lanes through the deskew, the framer and the SRAM
column to the converter FIFO and the DAC pads, with side buses north to the return-lane transmitter and south
to the control unit. The table gives each bus as routed in run 15's layout (commit c51b6f0), from
``make -f flow/flow.mk bus-plan``, which runs ``flow/bus_plan_slack.tcl`` and ``flow/bus_plan.py``.

.. list-table::
   :header-rows: 1

   * - Bus
     - Driver to receiver
     - Bits
     - Median um
     - Max um
     - Layers (share of wire)
     - Stations
     - Repeaters per bit, median / max
     - Setup slack, slow
   * - Lane characters
     - ``u_lane0`` to ``u_lane3`` ``char_*`` to ``u_deskew``
     - 60
     - 46
     - 827
     - Metal4 52 %, Metal3 20 %, Metal2 19 %, Metal5 10 %
     - none, lane output to the deskew input FIFO
     - 0 / 1
     - +5.526 ns
   * - Deskew column
     - ``u_deskew.u_column.col_*`` to ``u_path.u_framer``
     - 91
     - 182
     - 344
     - Metal4 36 %, Metal2 32 %, Metal3 27 %, Metal5 5 %
     - deskew output register (edge 0), framer (edge 1)
     - 1 / 4
     - +1.165 ns
   * - Write bus
     - ``u_path.u_buffer.stage_*`` to the bank input registers
     - 336
     - 631
     - 1,349
     - Metal5 33 %, Metal4 29 %, Metal2 19 %, Metal3 19 %
     - write stage, bank input register
     - 1 / 6
     - +0.930 ns
   * - Request bus
     - ``u_path.u_playout.read_address`` and ``read_request_tag`` to the bank input registers
     - 72
     - 767
     - 1,285
     - Metal5 36 %, Metal4 28 %, Metal3 21 %, Metal2 15 %
     - read request register (edge 3), bank input register (edge 4)
     - 4 / 7
     - +0.930 ns
   * - Read data
     - ``u_path.u_buffer.bank_read_register`` to ``u_path.u_playout.word_data``
     - 128
     - 994
     - 1,320
     - Metal4 33 %, Metal5 25 %, Metal2 23 %, Metal3 19 %
     - bank read register (edge 6), read mux register (edge 7)
     - 2 / 5
     - +1.376 ns
   * - Playout to converter FIFO
     - ``u_path.u_playout`` sample and count registers to ``u_path.u_converter_fifo.storage``
     - 576
     - 750
     - 1,600
     - Metal2 32 %, Metal4 32 %, Metal3 25 %, Metal5 11 %
     - unpack register (edge 8), FIFO word (edge 9)
     - 3 / 6
     - +2.011 ns
   * - Converter FIFO read side
     - ``u_path.u_converter_fifo.storage`` to ``u_path.u_dac_out.dac_d``
     - 16
     - 733
     - 897
     - Metal4 49 %, Metal2 29 %, Metal3 14 %, Metal5 9 %
     - FIFO word, DAC output register on ``dac_clk``
     - 0 / 0
     - +3.325 ns
   * - Accept decision
     - ``u_path.u_framer`` and ``u_path.u_accept`` to ``u_path.u_buffer``
     - 155
     - 433
     - 1,254
     - Metal4 34 %, Metal3 24 %, Metal5 22 %, Metal2 20 %
     - verdict register (edge 1), decision and committed pointer (edge 2)
     - 1 / 12
     - +0.595 ns
   * - Answer bus
     - ``u_path.u_accept.answer_*`` to ``u_return``
     - 385
     - 1,175
     - 1,468
     - Metal4 45 %, Metal2 25 %, Metal3 25 %
     - answer register, answer queue word
     - 4 / 7
     - +1.718 ns
   * - Status and events
     - ``u_path`` and ``u_deskew`` to ``u_control``
     - 62
     - 158
     - 1,222
     - Metal4 74 %, Metal2 11 %, Metal5 9 %, Metal3 5 %
     - event or status register, control unit register
     - 0 / 2
     - +4.076 ns

Every bus meets setup at the slow corner with the stations it has, so none needs a station beyond those of the
latency table, and edges 10 to 12 stay free for the bank conflict. The tightest bus is the accept decision at +0.595 ns, within 1 ps of
the chip's worst setup slack in run 15 (+0.596 ns), and the write and request buses into the channels follow at
+0.930 ns.

Derivation
----------

``flow/bus_plan.py`` reads the routed DEF ``build/lrx_chip/final.def`` with the kit's, the SRAM's, the pads'
and the lane's LEFs. A bus is named by a pattern on its driving instances (and pins for the lane macros) and
one on its receiving registers. From the data pin of every receiving register the script walks back through
logic to the first registers or macros, and a register is one bit of the bus when the walk reaches a matching
driver. The bit's length is the largest Manhattan distance between that register's D pin and a matching
driver's output pin, taking each pin's first shape from the LEF with the instance's orientation. The layers
are the routed wire per layer summed over every net on those walks, with layers under 5 % left out. A
repeater is a buffer, inverter or delay cell the flow inserted on a walk (the ``rebuffer``, ``fanout`` and
``hold`` cells at the top level), so hold buffers count too.

The slack is our own timing query, not the sign-off's reports. ``flow/bus_plan_slack.tcl`` reads the
sign-off's netlist ``build/signoff/lrx_chip/layout/final.v`` with its parasitics
``build/signoff/lrx_chip/parasitics/slow_1p08V_125C.spef``, the slow Liberty views and the functional
constraints with propagated clocks, and writes the worst setup slack of every register data pin. The table
takes the worst over the bus's receiving registers. The stations come from the RTL and the latency table,
not from the layout.

The script exits non-zero when an input can't be read, a slack line can't be parsed or a bus matches no net.
It failed as intended on a missing slack file and on a copy of the DEF with the bank read registers renamed
("bus 'read data' matches no net").

Limits
------

The slack is for the functional mode at the slow corner only, and the lanes are timed through their Liberty
view, so paths inside a lane are not part of the lane characters' figure. Hold slack was not queried. A bit's
length is pin to pin and not the routed length of its net, and the repeater count does not tell repeaters from
hold buffers. The accept decision and the status buses are named by whole units, so they include every path
between those units and not only the decision and event bits. Bits that no walk reached are not in the
table, and we did not list which those are.
