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

Summary
-------

In run 34 (commit c2ebb64, release 1.3) both released levels, the lane after its crosstalk ECO and the
chip after its functional ECO, meet setup and hold in every mode and at every corner, and both give
SIGNOFF PASS. ``make -f eco/feco.mk feco-results SIGNOFF_RUN=N`` writes the tables below for these
levels; the tables of release 1.1 came from ``make -f flow/flow.mk results``.

The DAC port is the tightest window, +0.773 ns at the fast corner on ``dac_d[15]``, and the tightest
reg to reg setup path is the accept decision into the buffer's packet count in the functional mode at
the slow corner (+1.502 ns). The tightest hold path at the chip is the DAC output's pop count in Gray
code into the playout's synchronizer in shift mode at the fast corner (+0.146 ns), and at the lane a
capture register pair at the fast corner (+0.084 ns). The link reset's recovery has +4.13 ns at the slow
corner, through its reset tree.

The static drop of both core rails, the lane's added to the chip's, stays below 0.12 % of the supply
against the specification's 3 %. On the sustained workload at the typical corner the chip draws about
91 mW, of which about 62 mW is in the pad cells and 12 mW in the clock trees. The latency is 9 core
cycles on the RTL testbench and on the chip's final netlist for the shortest and the longest packet and
for the bank-conflict candidates, against the specification's bound of 12, and the sustained rate is
90.01 MSPS.

Figures
-------

.. include:: results_tables.rst

What these figures leave out
----------------------------

The worst path of a class comes from the sign-off's path reports, which keep the five worst paths of
each path group, so a class with no path among them is marked as not reported. The lane's reg to
reg setup paths are such a class in run 28. Their slack is at least the worst
slack of the level, which the timing table gives. Crossings between clock domains carry a maximum
delay and no hold check, so their hold rows are empty by design.

Power comes from a simulation without cell delays, so glitch power is left out, and each lane counts
with the power of its own run. The static drop leaves out the pads' own current and the pad ring's
rails. The flat timing of the own checks covers the slow and fast corners only. The typical corner,
slew and capacitance are judged per level by sign-off.
