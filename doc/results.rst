Electrum-LRX results
====================

Electrum-LRX is signed off in two levels, the lane partition ``lrx_lane`` and the chip ``lrx_chip``
with its four lanes, pad ring and eight SRAMs. This document gives the results that chip integration
needs from one whole run: the timing of every mode and corner at both levels, the worst path of each
class, the static IR drop of each rail, the power on the sustained workload, and the latency of the
packet path. The integration notes give the port windows and supplies that these figures are held to.

The tables under "Figures" are written by ``make -f flow/flow.mk results SIGNOFF_RUN=N`` from each
level's ``build/signoff/LEVEL/report.json`` and path reports and from the own checks in
``build/own_checks``, and every table names the run that made it. The target fails when a report, a
check or a section that it needs is missing or can't be parsed, and when the worst path of a path
report differs from the worst slack that ``report.json`` gives for the same mode and corner.

.. RUN: the paragraphs of this document quote run 15 (sign-off) and run 16 (own checks). Bring the
   quoted figures and the pending items up to date when the tables are written for the final run.

Summary
-------

In run 15 both levels meet setup and hold in every mode and at every corner. The lane signed off with
SIGNOFF PASS. The chip's verdict, in the repeat of the whole run that the record of run 15 gives with
the pending list in place, is SIGNOFF OPEN, with two items on that list: the signal ports
on the kit's TopMetal2 bond pads, which the locked top routing layer counts as signal wiring, and the
global GatPoly density of 12.74 % against the kit's 15 %. The chip is therefore not signed off.

The tightest setup path is reg to reg in the functional mode at the slow corner, from the framer to
the buffer's packet count (+0.596 ns), on the accept decision that the bus plan gives as edges 1 to 2.
The tightest hold path is the lane data pad ``lane0_d[3]`` into ``u_lane0`` in shift mode at the slow
corner, with 1 ps to spare. That path is timed only because the lane's view is its functional one,
since in shift mode every lane register takes its scan input, but sign-off counts it, and 1 ps leaves
no room for any change to the lane pads' wiring. The DAC port is the tightest output window, at the fast corner.

The static drop of both core rails, the lane's added to the chip's, stays below 0.15 % of the
supply against the specification's 3 %. On the sustained workload at the typical corner the chip
draws about 92 mW, of which about 64 mW is in the pad cells. The latency is 9 core
cycles on the RTL testbench and on the chip's final netlist, against the specification's bound of 12,
and the sustained rate is 90.01 MSPS.

Figures
-------

.. include:: results_tables.rst

What these figures leave out
----------------------------

The worst path of a class comes from the sign-off's path reports, which keep the five worst paths of
each path group, so a class with no path among them is marked as not reported. The lane's reg to
reg setup paths and output hold paths are such classes in run 15. Their slack is at least the worst
slack of the level, which the timing table gives. Crossings between clock domains carry a maximum
delay and no hold check, so their hold rows are empty by design.

Power comes from a simulation without cell delays, so glitch power is left out, and each lane counts
with the power of its own run. The static drop leaves out the pads' own current and the pad ring's
rails. The flat timing of the own checks covers the slow and fast corners only. The typical corner,
slew and capacitance are judged per level by sign-off.
