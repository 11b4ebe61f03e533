Electrum-LRX results
====================

Electrum-LRX is signed off in two levels, the lane partition ``lrx_lane`` and the chip ``lrx_chip``
with its four lanes, pad ring and eight SRAMs, each at the 133 MHz and the 150 MHz grade. This document gives the results that chip integration
needs from one whole run: the timing of every mode and corner at both levels, the worst path of each
class, the static IR drop of each rail, the power on the sustained workload, and the latency of the
packet path. The integration notes give the port windows and supplies that these figures are held to.

The tables under "Figures" are written by ``make -f flow/flow.mk results SIGNOFF_RUN=N``, one file per
grade, from each configuration's ``build/signoff/NAME/report.json`` and path reports and from the own checks in
``build/own_checks``, and every table names the run that made it. The target fails when a report, a
check or a section that it needs is missing or can't be parsed, and when the worst path of a path
report differs from the worst slack that ``report.json`` gives for the same mode and corner.

Summary
-------

In run 64 (commit 4513706, release 4.1) one layout of both levels is signed off at two core clock
periods, 7.5 ns (``lrx_lane``, ``lrx_chip``) and 6.667 ns (``lrx_lane_150``, ``lrx_chip_150``), and all four
sign-offs give SIGNOFF PASS. Setup and hold are met in every mode and at every corner at both grades.

At 150 MHz the tightest core path is bank 4's SRAM read into its read register, +0.682 ns at the slow
corner, and every SRAM bank is clocked with a lead of 0.28 to 0.38 ns over its read registers at that
corner. At 133 MHz the same read has +1.514 ns. The DAC port is the tightest window in both grades,
+0.681 ns at the fast corner, since the converter clock does not move with the grade. The tightest hold
at the chip is +0.086 ns in shift mode at the fast corner, and at the lane a capture register pair at
the fast corner (+0.074 ns). The link reset's recovery into the deskew's input registers has +1.36 ns at
150 MHz and +2.19 ns at 133 MHz at the slow corner.

The static drop of both core rails, the lane's added to the chip's, stays below 0.12% of the supply
against the specification's 3% at both grades. On the sustained workload at the typical corner the chip
draws 85.0 mW at 133 MHz and 86.3 mW at 150 MHz, of which 61.2 mW is in the pad cells, so the core
less the pads takes 23.8 and 25.1 mW. The latency is 9 core cycles on the RTL testbench and on the
chip's final netlist at both periods, for the shortest and the longest packet and for the bank-conflict
candidates, against the specification's bound of 12, and the sustained rate is 90.01 MSPS.

Figures
-------

The 133 MHz grade:

.. include:: results_tables.rst

The 150 MHz grade:

.. include:: results_tables_150.rst

What these figures leave out
----------------------------

The worst path of a class comes from the sign-off's path reports, which keep the five worst paths of
each path group, so a class with no path among them is marked as not reported. The lane's reg to
reg setup paths are such a class in run 28. Their slack is at least the worst
slack of the level, which the timing table gives. Crossings between clock domains carry a maximum
delay and no hold check, so their hold rows are empty by design.

Power comes from a simulation without cell delays, so glitch power is left out, and each lane counts
with the power of its own run. The static drop leaves out the pads' own current and the pad ring's
rails. The flat timing of the own checks covers the slow and fast corners only, and its table in each grade's
figures lists both grades, since one run of the check times functional mode at both periods. The typical corner,
slew and capacitance are judged per level by sign-off.
