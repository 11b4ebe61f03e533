Electrum-LRX release notes
==========================

Release 1.0
-----------

Release 1.0 is commit 6b40349. The chip is handed to package and board integration as a die, and the
lane as a hardened block. Both levels were rebuilt from a clean checkout with an empty build folder by
one ``make signoff`` (run 22), and both give SIGNOFF PASS there, with the project's own checks passing.
The release runs of sign-off (``signoff run signoff/NAME.toml --release``, each with its own output
folder) gave the verdicts below on the same build.

==========  ==========================  ==========================
level       sign-off, run 22            release run
==========  ==========================  ==========================
lrx_lane    SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip    SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
==========  ==========================  ==========================

The figures of the release are in the README's table of targets and in the results document, each with
the run that made it.

Hand-off files
--------------

``make handoff``, run after ``make signoff``, writes the views of both levels into ``build/handoff/``
and ends with ``make handoff-check``, which reads every file back in a plain timing session.

=================  ============================  ============================
view               lane                          chip
=================  ============================  ============================
GDS                ``lrx_lane.gds``              ``lrx_chip.gds``, with seal ring and fill
abstract           ``lrx_lane.lef``              ``lrx_chip.lef``, the die with its 70 bond pads as pins
Liberty            ``lrx_lane_CORNER.lib``       ``lrx_chip_CORNER.lib``, a timing model of the die's ports
netlist            ``lrx_lane.v``                ``lrx_chip.v``
SPEF               ``lrx_lane_CORNER.spef``      ``lrx_chip_CORNER.spef``
SDC                ``lrx_lane_MODE_CORNER.sdc``  ``lrx_chip_MODE_CORNER.sdc``
=================  ============================  ============================

CORNER is slow (1.08 V, 125 C), typ (1.2 V, 25 C) or fast (1.32 V, -40 C), and MODE is func, shift or
capture. Every hand-off SDC reads without the sign-off installation's helper. The bond list in
``doc/bond_list.rst`` is checked against the released layout by ``make signoff``.

Open items
----------

- The core clock's skew is 1.56 ns at the slow corner, against the 0.6 ns of the clock plan. About 54
  registers of the converter FIFO and the playout, behind a few gated branches in the playout gap, come
  up to 3.42 ns after the pad; the other 99% of the registers lie within 0.85 ns. Sign-off's clock checks
  pass. The lanes' core registers are about 0.3 ns early.
- Chip mutants 24, 25, 103 and 108 and lane mutants 8, 20 and 96 survive. Each was reasoned through
  the RTL in the verification plan, and none was proved equivalent. Chip mutant 22 (the test-mode input
  of lane 2's core reset select) is not killed, since it shows only in scan capture, which no test of
  ours runs.
- The bank conflict that the latency budget allows for (edge 10) does not arise on the latency path in
  this RTL, so no test exercises it.
- An SPI frame whose first clock edge coincides with the release of ``rst_n`` can go metastable; the
  interface requires the first edge after ``rst_n`` has risen.
- The underflow toggle can miss consecutive underflows under metastability; isolated ones are counted.
- The region assignment comes from the data-flow table; the plan's balanced min-cut was not implemented.
- The kit's extra DRC rules are left out at the chip (above 10,000 cells, as sign-off does at a
  release).
- The die abstract carries no antenna figures and no passivation opening, and it was read back only by
  the flow's timing tool.
