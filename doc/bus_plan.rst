Bus plan
========

The chip's long buses carry data west to east, from the lanes through the deskew unit, the framer and the
SRAM column to the converter FIFO and the DAC pads. Side buses run north to the return-lane transmitter and
south to the control unit. Each bus is one register-to-register hop, so its stations are the register that
launches it and the register or SRAM that captures it. The buses on the latency path are numbered by the
edges of the latency table in the specification (section "Latency and throughput"), which counts from the
deskew output register (edge 0) to the first sample in the converter FIFO (edge 9) and keeps edges 10 to 12
for a bank conflict, one more bus station and margin.

The die is split into strips as the specification's floorplan draws it. The SRAM column with its channels
is one strip, and the core west and east of the column's middle are the west and east strips. The lane
blocks, the return region by the north pads and the control region by the south pads count as strips of
their own, and the deskew, framer and DAC regions belong to the strip around them. A register pair crosses a
strip boundary when its two registers lie in different strips.

Buses
-----

The tables below are written by ``make -f flow/flow.mk bus-plan SIGNOFF_RUN=N`` from the routed layout and
the sign-off outputs of run N, one file for each speed grade timed at its core period, and name that run. The target fails when a register pair crosses a strip
boundary outside every bus of the list, so every bus across the SRAM column or a strip boundary is in
the tables. A bus whose Crosses column reads "none" stays inside one strip and is listed for its length.

At 133 MHz (7.5 ns):

.. include:: bus_plan_tables.rst

At 150 MHz (6.667 ns), the same buses on the same layout:

.. include:: bus_plan_tables_150.rst

Reading the tables
------------------

In release 4.1 (run 64) the tightest bus at 150 MHz is the SRAM read, +0.681 ns at the slow corner,
then the deskew column at +0.862 ns and the accept decision at +0.970 ns. The same buses have +1.514,
+1.695 and +1.803 ns at 133 MHz. Hold does not depend on the grade, and the counted edges are the same
in both.

Every counted edge from 0 to 9 is carried by one register hop, and each bus meets setup at the slow corner
and hold at the fast corner with the stations it has (run 28). No bus needs edge 11, the spare bus station
of the latency table, so edges 10 to 12 stay free for the bank conflict and margin. The tightest counted
edge is 1 to 2, where the accept decision has +1.482 ns at the slow corner. The committed pointer and the
read grant follow at +1.559 ns and the deskew column at +1.589 ns. The smallest hold slack on any bus at
the fast corner is +0.176 ns, on the write bus, and +0.182 ns on the playout's samples into the converter
FIFO.

With the playout gap across the column, the read data leave the channels into the strips and enter the
gap from both sides, and the playout, the converter FIFO and the DAC registers no longer cross a strip
boundary among themselves. The read mux registers (edge 7) lie in the gap, and edge 8 to 9 stays inside
it.

The worst slew on a bus of the core clock is 0.577 ns at the slow corner, on the read data
(``u_path._0241_``), within the 0.75 ns data transition limit of the constraints. The converter FIFO's
read side, on ``dac_clk``, reaches 0.745 ns, and that clock's data paths carry no limit.

Derivation
----------

``flow/bus_plan.py`` reads the routed DEF ``build/lrx_chip/final.def`` with the kit's, the SRAM's, the
pads' and the lane's LEFs. The strips come from the placed SRAMs and the DEF's regions. From every register
data pin and every signal input of a lane or SRAM, the script walks back through logic to the first
registers or macros that drive it. Each register pair found so is given to the first bus of the list that
matches its driver and its receiver, and a bus marked as across strips takes only pairs on different
strips. A receiver is one bit of a bus when at least one of its drivers belongs to that bus.

The bit's length is the largest Manhattan distance between the receiving pin and a driving output pin of
the bus, taking each pin's first shape from the LEF with the instance's orientation. The layers are the
routed wire per layer summed over every net on the bus's walks, with layers under 5 % left out. A repeater
is a buffer, inverter or delay cell that the flow inserted on a walk (the ``rebuffer``, ``fanout`` and
``hold`` cells at the top level), so hold buffers count too.

The slack and slew are our own timing query, not the sign-off's reports. ``flow/bus_plan_slack.tcl`` reads
the sign-off's netlist ``build/signoff/lrx_chip/layout/final.v`` with its parasitics of the corner, the
Liberty views of the corner and the functional constraints with propagated clocks, and writes the slack and
the worst slew of every instance pin. It runs at the slow corner for setup and slew and at the fast corner
for hold. A bus's setup and hold slack is the worst over its receiving pins, and its slew the worst over
every pin of its nets. The stations and latency edges come from the RTL and the latency table, not from
the layout.

The script exits non-zero when an input can't be read, a line of a pin dump can't be parsed, a receiving
pin has no slack line, a bus matches no net, or a crossing belongs to no bus. It failed as intended on a
copy of the pin dump with one field garbled ("unparsed line"), on a truncated pin dump ("no slack for ...
in the pin dump"), and on a copy of the script without the link width bus ("56 register pairs cross a
strip boundary outside every listed bus"), in which case it writes no tables.

Limits
------

The figures are for the functional mode only, and the lanes are timed through their Liberty view, so paths
inside a lane are not part of the lane buses' figures. A bit's length is pin to pin and not the routed
length of its net, and the repeater count does not tell repeaters from hold buffers. Buses named by whole
units, such as the committed pointer, the status and events or the resets and settings, hold every path
between those units and not only the bits that their name gives. The walk starts only at data pins and the
lanes' and SRAMs' signal inputs, so clock, reset and scan paths are not buses here, and neither are the
paths between pads and registers, which the port budgets of the integration notes cover.
