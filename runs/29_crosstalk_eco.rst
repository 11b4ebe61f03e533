Runs 29 to 31: crosstalk ECO on release 1.1
===========================================

Release 1.1 left nets ahead of asynchronous clears, clock pins, the scan enable and the test-mode select
unmeasured for crosstalk. A glitch on any of them is a functional fault: a clear, a false clock edge or
scan data loaded in functional mode. We wrote the crosstalk check of the specification ("Crosstalk
bound"), ran it on release 1.1's routed databases, and fixed what it found by an ECO on those databases,
which release 1.1's flow rebuilds unchanged. Run 29 is the ECO's development on one build. Runs 30 and
31 are each one ``make signoff`` of the final commit from a clean clone with an empty build folder, which
rebuilds release 1.1, applies the ECO and signs off all four configurations.

Release 1.1 measured
--------------------

``make -f eco/eco.mk crosstalk-chip-1.1`` and ``crosstalk-lane-1.1`` give, with the bound of 0.3 of the
supply:

=================  ==============  ==============  ==============  ==============
class              chip nets       chip worst      lane nets       lane worst
=================  ==============  ==============  ==============  ==============
async              1,088           0.646           51              0.211
clock              3,721           0.691           63              0.201
scan_en            2,155           0.725           47              0.328
test_mode          19              0.637           1               0.101
over 0.3 (slow)    435                             1
over 0.3 (fast)    404                             1
=================  ==============  ==============  ==============  ==============

Worst figure of each class over both corners. The chip's worst nets were the scan enable's repair
chains: ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells, 26 deep from the pad, each driving 100 to 270 fF of
wire of which about 60% is coupling. The rest were the ``rst_n`` and ``test_mode`` pads' chains, some
reset tree trunks of 1 mm or more and a few clock trunks. The lane's one net was a scan enable repair
buffer (``sg13g2_buf_1``, 0.33 at the slow corner).

The check was seen to fail on release 1.1 (above), on a missing SPEF, on a SPEF with a garbage line
(``unparsed``) and on a victim list with no test mode net (``no net found in class test_mode``).

Which extraction
----------------

Three figures were compared on the same layouts:

=================================================  =======================  =======================
extraction                                         release 1.1, nets over   after the ECO, nets over
                                                   (worst, slow / fast)     (worst, slow / fast)
=================================================  =======================  =======================
the router's, every coupling kept, before fill     435 / 404 (0.725)        2 / 5 (0.375)
the same, with the database's metal fill           270 / 239 (0.669)        0 / 0 (0.235)
sign-off's parasitics                              94 / 80 (0.552)          0 / 0 (0.145)
=================================================  =======================  =======================

The last two rows after the ECO were taken on run 29's layout, whose hold repair differs from the
released one only on a few port paths. Sign-off's extraction grounds each coupling piece under 0.1 fF. A long net crossed by many wires keeps
little coupling there (a 400 um clock leaf net: 0.1 fF of 31 fF), although its total capacitance agrees
with the router's within about 5%. The metal fill in the database is taken as grounded shields, while
the fill floats. The check therefore uses the first row, which can only overstate the glitch. The
router's own estimate during placement repair (0.65 for the play reset's widest second-level net) comes
from placement estimates and is not used. The same net gives 0.48 on the check's extraction in release
1.1 and 0.375 after the ECO.

The ECO
-------

The ECO (``eco/crosstalk_eco.tcl``, ``eco/hold_eco.tcl``, driven by ``eco/eco.mk``) starts from each
level's routed database of release 1.1 and works in rounds. Each round measures with the check's own
scripts, and every net over 0.2 of the supply becomes a target:

- In the first round the chip's ``rst_n``, ``scan_en`` and ``test_mode`` pads' repair chains are taken
  out (18, 2,153 and 15 cells) and each pad drives a clustered tree like the reset trees: ``sg13g2_buf_4``
  leaves of at most eight sinks, ``sg13g2_buf_8`` above them, ``sg13g2_buf_16`` higher and a
  ``sg13g2_buf_16`` every 400 um from the pad. Inverted sinks get ``sg13g2_inv_4`` leaves. The nets above
  the leaves take the spacing rule.
- A target's driver grows to size 4 (to 8 where it was over 0.3), and to the next size when it comes
  back. Clock buffers grow only from the second round.
- A target's wire gets twice the layer's spacing, three times when it comes back, and twice the width as
  well when its driver cannot grow. The changed nets are routed again with the rest of the wiring held.
- After the last round a hold repair at the fast corner, in the functional and then the shift mode,
  brings hold back above release 1.1's figure. The rounds had moved some capture clocks later, since
  larger clock buffers and wider clock wires changed the branches.

Attempts, each judged on the check at both corners:

=====  ==========================================================  ==============================
try    change                                                      nets over 0.3, slow / fast
                                                                   (worst)
=====  ==========================================================  ==============================
1      targets from sign-off's parasitics over 0.2, drivers sized  on sign-off's parasitics 94 to
       and spacing doubled, one round                              2; the check's extraction then
                                                                   showed what sign-off's hides
2      the three pads' trees rebuilt, rounds of sizing and         11 / 23 (0.463) after three
       spacing on the check's extraction                           rounds
3      a wide rule (twice the width, three times the spacing)      6 / 5 (0.383) after three rounds
       for nets whose driver cannot grow
4      clock buffers grow from the second round, five rounds       2 / 5 (0.374)
5      from the third round, a net whose buf_16 driver already     7 / 16 (0.372) after eight
       has the wide rule gets a copy of the driver for the far     rounds; the copies lengthen
       half of its sinks                                           their input nets, so it was
                                                                   taken out
=====  ==========================================================  ==============================

Try 4 with the hold repair is the release. Its rounds and the lane's single round:

=====  ====================  ====================  =========================================
round  chip, slow / fast     lane, slow / fast     chip changes
=====  ====================  ====================  =========================================
0      435 / 404 (0.725)     1 / 1 (0.328)         release 1.1
1      24 / 35 (0.455)       0 / 0 (0.170)         trees rebuilt, 1,051 targets, 7 sized
2      7 / 13 (0.427)                              111 targets, 58 sized
3      4 / 7 (0.363)                               85 targets, 24 sized
4      2 / 5 (0.382)                               64 targets
5      2 / 5 (0.374)                               58 targets
=====  ====================  ====================  =========================================

The five nets that stay over 0.3 at the fast corner are trunks behind an ``sg13g2_buf_16`` with the
wide rule: the play reset's widest second-level net (0.375), the SRAM clock feed's second stage (0.370),
the link reset's fourth-level net (0.308) and one of its second-level nets (0.302), and the play reset's
trunk (0.305). They run 1 mm or more, their holding resistance is mostly wire (0.4 to 0.7 kohm), and
their coupling, about 45% of their capacitance, is mostly to wires that cross them on the neighbouring
layers, which spacing does not reach. Splitting them (try 5) moved the problem to their input nets. The
check's item stands in ``signoff/pending`` with these figures.

Runs
----

Run 29 was the development build at commit d5651f6: the ECO as released but for its hold repair, which
then also padded paths from the ports. The flow's extraction puts about 1.8 pF on a pad's net where
sign-off's gives 0.23 pF, so the repair put 2.4 ns of delay cells on lane data inputs that sign-off
does not see missing hold, and the chip's shift-mode setup at the slow corner fell from +2.732 to +1.231
ns. Commit dd01452 leaves paths from the ports out of the repair. Run 29's whole sign-offs gave the
record rows of ``lrx_lane-eco`` and ``lrx_chip-eco``.

Run 30 was ``make signoff`` of commit dd01452 in a clean clone with an empty build folder (30 minutes).
It repeated release 1.1's layouts and the ECO's rounds exactly (the lane's DEF after the ECO is the same
file as run 29's), and gave::

    SIGNOFF PASS lrx_lane: 28 passed
    SIGNOFF ERROR: .../signoff/lrx_chip holds files that signoff did not write; give another --out
    SIGNOFF PASS lrx_lane-eco: 30 passed
    SIGNOFF PASS lrx_chip-eco: 32 passed; not applicable: rebuilt, faults
    FLAT TIMING PASS, RESET X PASS (both levels), NETLIST LATENCY PASS, PORT CLOCKS PASS,
    CLOCK TREE PASS, IR DROP SUM PASS, scan_shift_sim: 0 failures, BOND LIST PASS (layout mode),
    SIGNAL LAYERS PASS, UTILIZATION 57.6% (lane) and 62.4% (chip)
    crosstalk: FAIL, lrx_chip slow: 2 nets over 0.30 of VDD, worst 0.344 on lrx_sram_clock_trunk2
    crosstalk: FAIL, lrx_chip fast: 5 nets over 0.30 of VDD, worst 0.375 on lrx_reset_play_level2_0_out

The error on release 1.1's chip came from an earlier clean run of the same build folder that we had
stopped: its sign-off process went on for a while and wrote into the new folder. Run 31 was the same command in a
third clean clone (46 minutes). It gave the same DEF files of all four layouts and the same figures as
run 30, and every sign-off passed::

    SIGNOFF PASS lrx_lane: 28 passed
    SIGNOFF PASS lrx_chip: 31 passed
    SIGNOFF PASS lrx_lane-eco: 30 passed
    SIGNOFF PASS lrx_chip-eco: 32 passed; not applicable: rebuilt, faults

with the same own check results as run 30, the crosstalk check's failure included. On run 30's build,
``signoff run signoff/lrx_lane_eco.toml --release`` and ``signoff run signoff/lrx_chip_eco.toml
--release``, each with its own output folder, gave SIGNOFF PASS (30 and 32 passed), and ``make handoff``
wrote the views of both levels after the ECO and ended with HANDOFF CHECK PASS. The bus plan (6,968
register pairs, each in a listed bus) and the results tables were written again from run 30
(``eco-bus-plan`` and ``eco-results``).

Before and after
----------------

Release 1.1 is run 28 and release 1.2 is run 31 (run 30 gave the same DEF files and figures). Slack is sign-off's (the DAC port included), the clock
figures are the own clock-tree report at the slow corner, the reset figures ``chip-reset-report``, the
data slew ``data-slew`` at the slow corner on sign-off's parasitics, and the crosstalk figures the check.

=======================================  ===================  ===================
figure                                   release 1.1          release 1.2
=======================================  ===================  ===================
chip setup, func slow / fast (ns)        +1.308 / +0.767      +1.331 / +0.773
chip setup, shift slow / fast (ns)       +2.732 / +3.971      +2.729 / +3.971
chip hold, func slow / fast (ns)         +0.449 / +0.136      +0.471 / +0.154
chip hold, shift slow / fast (ns)        +0.449 / +0.136      +0.471 / +0.146
worst recovery, func slow (ns)           +4.321               +4.206
worst removal, func fast (ns)            +0.289               +0.289
lane setup slow / hold fast (ns)         +1.971 / +0.084      +1.971 / +0.084
core_clk mean insertion (ns)             2.380                2.419
core_clk skew, registers (ns)            0.331                0.323
lanes' mean against the top's (ns)       2.308 / 2.382        2.355 / 2.420
core_clk buffers / gates                 1,982 / 1,636        1,982 / 1,636
link reset recovery slow / removal fast  +4.47 / +0.69        +4.44 / +0.70
worst data slew, chip / lane (ns)        0.577 / 0.445        0.572 / 0.445
IR drop sum, VDD / VSS                   0.113% / 0.094%      0.122% / 0.107%
clock power / total power (mW)           11.89 / 91.01        12.10 / 91.20
chip cell area (um2)                     768,808              775,888
routed utilization, chip / lane          62.1% / 57.5%        62.4% / 57.6%
wire length, chip (m)                    2.27                 2.13
chip nets over 0.3, slow / fast          435 / 404            2 / 5
worst chip glitch (of the supply)        0.725                0.375
lane nets over 0.3 (worst)               1 (0.328)            0 (0.170)
DRC, LVS                                 clean                clean
=======================================  ===================  ===================

Sign-off's ECO figures for ``lrx_chip-eco``: 1,529 cells added, 2,186 removed, 165 resized, 32 moved
and 5,736 nets routed again, against goals of 1,700 and 6,500. ``lrx_lane-eco``: 2 cells resized, 17
nets routed again, none added.

These figures are worse than in release 1.1:

- Worst recovery, by 0.115 ns. The link reset's second-level net in the SRAM channel
  (``lrx_reset_link_level2_4``) took the wide rule and a larger driver, and its stage now takes 0.55 ns.
- The core clock's mean insertion, by 0.039 ns, to 0.019 ns over its plan. The clock cells are the same
  in number and place, and the clock nets' capacitance fell a little (21.28 to 21.02 pF in all), but the
  resistance from driver to farthest pin of the clock nets that the ECO routed again rose, for instance
  from 636 to 1,131 ohm on ``clknet_8_7__f__218_`` and from 1,122 to 1,957 ohm on the SRAM feed's second
  stage (sign-off's parasitics). The spaced routes are longer, and probably change layers more often
  (20 ohm a via), which the check's own holding resistance then pays too. Variants without the wider clock
  wires, or without the clock buffer growth, gave 2.419 and 2.415 ns with more crosstalk and less hold, so
  we kept the ECO as it is and list the figure in ``signoff/pending``. Routing clock nets that need
  spacing on the upper layers only, from the start, is left to the next full build.
- Clock power by 0.21 mW, from the wider clock wires and the clock buffers that grew.
- The summed IR drop, from 0.113 to 0.122% on VDD and 0.094 to 0.107% on VSS, with the chip's own drop
  (0.092 to 0.102% on VDD). The new trees' cells and the larger drivers draw more current near their
  rails. The power was not split further.
- Cell area by 0.9%: the pads' trees (mostly ``sg13g2_buf_4`` in place of smaller repair cells), 165
  larger drivers and about 240 hold cells.
- Shift-mode setup at the slow corner by 3 ps, on a lane data input, with the lane's timing view written
  again from the lane after its ECO.

What failed or went unchecked
-----------------------------

The crosstalk check fails on the five chip nets above, and the core clock's mean insertion misses its
plan by 0.019 ns. Both stand in ``signoff/pending``, so release 1.2 is not signed off. The kit's extra
DRC rules passed on the chip after the ECO (``signoff run signoff/lrx_chip_eco_extra.toml --only drc``
on run 31's layout, 25 minutes, the lane taken as a black box with its own report). The check leaves out crosstalk delay on data nets and
couplings between the chip's wires and a lane's (each level is extracted alone). A picture of the region
around the worst net was drawn but not committed: its sinks span about 240 by 890 um beside the SRAM
column, where the column's channel carries dense wiring on every layer; the picture could not mark the
net itself. The ECO's tree builder repeats a short routine of the
reset tree script (the region of a point), since release 1.1's script must stay as it is.
