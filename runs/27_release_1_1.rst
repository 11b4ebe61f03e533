Runs 27 and 28: release 1.1
===========================

Release 1.1 is release 1.0 with the clock tree of run 23, the reset trees of run 24, the data
transition limit of run 25 and a capture-mode reset test for chip mutant 22. The RTL is unchanged.
Both runs were one ``make signoff`` in a clean clone beside the lock, with an empty build folder and the
default four threads.

Run 27 (commit 4540d6c, 26 minutes) passed every check and every project check but one. The chip's
``record`` failed, because the wire length moved by more than its tolerance with the new trees and the
slew repair::

    fail wire_length_um: 2.2673e+06, recorded as 2.696e+06 (within 5.39e+04)
    SIGNOFF FAIL lrx_chip (not signed off): 30 passed; failed: record

We wrote that run's figures into ``runs/signoff.csv`` (commit 60e93b1) and ran ``make signoff`` again
from a new clone. Run 28 (commit 60e93b1, 28.5 minutes) gave the same layout and the same figures,
with every check passing::

    SIGNOFF PASS lrx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS lrx_chip: 31 passed; not applicable: frozen, rebuilt, faults
    FLAT TIMING PASS, RESET X PASS (both levels), NETLIST LATENCY PASS, PORT CLOCKS PASS,
    CLOCK TREE PASS, IR DROP SUM PASS, scan_shift_sim: 0 failures, BOND LIST PASS (layout mode),
    SIGNAL LAYERS PASS, UTILIZATION 57.5% (lane) and 62.1% (chip)

The release runs (``signoff run signoff/NAME.toml --release``, each with its own output folder) and
``make handoff`` were run on the run 28 build. Their results are in the release notes.

The kit's extra DRC rules
-------------------------

We ran ``signoff/lrx_chip_extra.toml --only drc`` on the run 27 layout while run 27 went on (38
minutes). It passed, but one of the six parts of the extra rules gave 123 markers of the minimum metal
area rules (95 of M2.d, 23 of M3.d and 5 of M4.d), which sign-off did not count. All of them lie inside
the four lane footprints. In that run sign-off found the lane's own report and took the lane as a black
box, and the lane's own drc had run the extra rules (862 rules) and passed. In run 26 the lane was
checked flat and no extra rule gave a marker. To settle it we ran the extra rules once more on the run 28
layout with the lane checked flat (no lane report beside it). It took 43 minutes, and every part of
the extra rules gave no marker::

    PASS  drc          3 of 3 items passed, 2606 s
    extra0.log to extra5.log: Number of DRC errors for maximum rule set: 0

So the 123 markers appear only with the lane taken as a black box, and the layout itself is clean
under the extra rules.

Before and after
----------------

Slack is sign-off's, clock figures are the project's own clock-tree report at the slow corner, and the
reset figures are ``make -f flow/flow.mk chip-reset-report``. Worst data slew is ``make -f flow/flow.mk
data-slew`` at the slow corner on sign-off's parasitics, over the data paths of the core and lane
clocks. Release 1.0 is run 22.

=======================================  ===================  ===================
figure                                   release 1.0          release 1.1
=======================================  ===================  ===================
chip setup, func slow / fast (ns)        +0.802 / +0.800      +1.308 / +0.767
chip setup, shift slow / fast (ns)       +2.806 / +3.988      +2.732 / +3.971
chip hold, func slow / fast (ns)         +0.307 / +0.123      +0.449 / +0.136
chip hold, shift slow / fast (ns)        +0.307 / +0.108      +0.449 / +0.136
worst recovery, func slow (ns)           +1.217               +4.321
worst removal, func fast (ns)            +0.282               +0.289
lane setup slow / hold fast (ns)         +1.977 / +0.086      +1.971 / +0.084
core_clk mean insertion (ns)             2.227                2.380
core_clk skew, registers (ns)            1.563                0.331
lanes' mean against the top's (ns)       1.934 / 2.234        2.308 / 2.382
core_clk buffers / gates                 3,384 / 1,550        1,982 / 1,636
clock power (mW)                         11.67                11.89
total power (mW)                         90.75                91.01
chip cell area (um2)                     764,071              768,808
routed utilization, chip / lane          61.8% / 57.8%        62.1% / 57.5%
worst data slew, chip / lane (ns)        1.673 / 0.676        0.577 / 0.445
data nets over 0.75 ns, chip             456                  0 of 27,167
wire length, chip (m)                    2.70                 2.27
=======================================  ===================  ===================

Every reset tree met its plan (link reset: 1,412 pins, 8 buffers from the select, 1.19 to 1.61 ns,
recovery +4.47 ns at the slow corner, removal +0.69 ns at the fast corner).

These figures are worse than in release 1.0:

- The worst setup is the DAC port window at the fast corner, +0.767 against +0.800 ns. The DAC output
  registers and the forwarded clock moved with the placement, which the slew repair changed. We did not
  trace it further.
- Clock power rose by 0.21 mW. The tree has 1,402 fewer buffers but 86 more gate copies, since the
  registers spread a little more in this placement, and its mean insertion is 0.15 ns longer. The power
  was not split into its parts.
- Cell area rose by 0.6%. The slew repair adds about 1.2% (run 25) and the reset trees save about 1.4%
  of the reset buffers (run 24).
- Shift-mode setup at the slow corner, +2.732 against +2.806 ns (a lane data pad into its lane), and
  the lane's own slacks moved by a few picoseconds with its slew repair.

Not run
-------

Gate-level simulation of the new capture-mode reset phase runs in sign-off's gatesim, which passed in
both runs. The router's estimate that neighbours could flip one level of the play reset tree (0.63 of
the supply) was not checked by extraction of the couplings.
