Runs 54 to 57: release 4.0, a 150 MHz grade
=============================================

Release 4.0 signs off one layout at 133 MHz and at 150 MHz. Run 53 read release 3.0's layout at
6.667 ns and found one endpoint short, bank 1's SRAM read at -0.063 ns, with 25 reads under 0.5 ns, all
in the four banks whose clock feed led their read registers by only 0.11 to 0.15 ns. Runs 54 to 57
closed the layout at 150 MHz with the plan's first two levers, and no RTL change was needed.

Run 54: the unchanged flow at 150 MHz
-------------------------------------

The first build of c8efecb closed the flow at 6.667 ns with nothing else changed: synthesis, placement,
every repair and the final report read the faster constraints. Sign-off's timing checks of
``lrx_chip_150`` on that build (``--only timing``) passed with +0.675 ns of setup, the DAC port at the
fast corner, and +0.764 ns on the worst SRAM read (bank 0), against -0.063 ns on run 52's layout. The
read registers were placed and repaired for the shorter period, so lever 2 alone closed the gap.

Run 54 also measured the downsizing stage at 150 MHz. It swapped 676 cells and routed 1,335 nets again,
and the flow's power report (placement parasitics on both databases, the same workload) read 24.153 mW
less the pads before it and 24.134 mW after it, a saving of 0.019 mW. Run 53 had traced 0.14 ns of
bank 1's read loss in release 3.0 to the stage's swaps of that bank's read buffers (buf_8 to buf_1 and
buf_2). The stage is therefore off in the release flow (``CHIP_DOWNSIZE=0``).

The flow's final report, timed in the router, read five slow-corner classes 53 to 58 ps pessimistic
against sign-off on run 54's layout, from less clock reconvergence credit on the forwarded clocks
(``dac_frame`` hold: 0.1275 ns against 0.1847 ns). The report now runs in OpenROAD on the same DEF and
extraction, and all 44 classes of func and shift at slow and fast agree within 0.5 ps (record of run 54,
``runs/54_final_report.rst``).

Run 55: the levers together
---------------------------

Run 55 is a development build of ba201df with the levers merged: the SRAM clock feed balanced to one
lead, the crosstalk spacing before detailed routing, the scan swap's gate check, downsizing off and the
OpenROAD final report. Whole sign-offs of all four configurations passed on it and recorded
``runs/signoff.csv`` (``--record``), and ``release-checks``, ``make handoff`` and ``make handoff-timing``
passed.

The SRAM feed now leaves the core clock tree at ``clknet_6_2_0__220_`` (1.149 ns at the slow corner),
the node that reaches both ends of the column soonest, and runs in a ``buf_16`` spine along each half.
Five delay cells ahead of the nearer pairs' buffers bring every bank to a lead of 0.20 ns at the slow
corner on placement estimates (0.158 to 0.212 ns after the tree). On the routed chip, from the own clock
report without derates:

====  ===================  ===================  ===================
bank  run 52 lead, slow    run 57 lead, slow    run 57 lead, fast
====  ===================  ===================  ===================
0     0.147                0.271                0.069
1     0.115                0.280                0.072
2     0.443                0.234                0.080
3     0.457                0.222                0.076
4     0.434                0.221                0.070
5     0.428                0.226                0.073
6     0.111                0.253                0.081
7     0.108                0.261                0.079
====  ===================  ===================  ===================

The worst read at 6.667 ns is bank 2's, +0.620 ns at the slow corner, and every read has at least that.
The lead costs the macros' input setup (at least 3.9 ns left) and the read registers' hold (at least
1.6 ns at the fast corner). The macros' input hold at the fast corner fell from +0.217 to +0.132 ns at
bank 1's address pin, where the SRAM clock now comes from another tap and the address registers' clock
moved too; this was not traced further. A lead of 0.20 ns is about what the latest
pair gets with no delay cell, so a larger one would need an earlier tap, whose wire to the column's ends
would give the lead back.

The crosstalk check's nets whose global route runs over 150 um take the wide rule at five times the
spacing after global routing, 196 nets more than the repair stage would have taken. The first detailed
route passed the check at 0.288 of the supply at the slow corner and 0.275 at the fast one, against
run 52's 0.309 and 0.332. One net stood over the repair stage's 0.28 target
(``u_control.u_clocks.u_link_reset_sync._01_``), and one round took the chip to 0.250 and 0.252. A
build without the early spacing also passed on its first route (0.263 and 0.273), so part of the gain
comes from elsewhere, probably the SRAM feed, whose trunk nets were run 52's worst aggressors; that
attribution rests on one pair of builds. The global router also drops the wide rule from a net where it
meets congestion, with a warning, and did so 28 times in that build.

The clock gate that the scan swap had reported with a test enable of its own is the return lane's coarse
gate (``u_return.u_coarse_gate.u_gate``). Its test enable is ``scan_en`` through a ``buf_8`` that
synthesis put in, and the check compared nets only. It now follows an enable back through buffers,
reports no gate, and was seen failing with that gate's enable moved to an undriven net.

Run 56: a stop at the GDS stage
-------------------------------

``make signoff`` of 4713b88 on a clean clone, in an environment stripped to PATH and HOME, ran the flow
to the GDS stage, where the front-end fill script failed on an empty ``PYTHON_EXE``. The flow now stops
at once with a message when ``PYTHON_EXE`` is not set (8192356), and CI gives the machine's path where
the environment has none.

Run 57: the release
-------------------

``make signoff`` of 8192356 on a clean clone beside the lock, with an empty build folder and an empty
HOME, built both levels, signed off all four configurations, ran the own checks at both grades and
the hand-off in 56.7 minutes, with the kit's extra DRC rules on the chip running beside it (31
minutes), and ended with exit status 0. Its final DEFs equal run 55's byte for byte, and
``flow/compare_runs.py`` finds every figure of the four sign-off reports unchanged (137 and 125 figures).
Whole sign-offs of all four with ``--record`` on run 57's build, after the release runs, rewrote
``runs/signoff.csv`` byte for byte as run 55's build had recorded it.

==================================  ===================================================================
check                               run 57
==================================  ===================================================================
lrx_lane, lrx_lane_150              SIGNOFF PASS (28 passed each, record included)
lrx_chip, lrx_chip_150              SIGNOFF PASS (31 passed each, record included)
release runs, own --out each        SIGNOFF PASS, all four
kit's extra DRC rules               chip PASS (lanes as black boxes); lane PASS (density not checked)
flat timing                         func at 7.5 ns +1.098 slow, at 6.667 ns +0.618 slow; shift and capture
                                    at 40 ns +4.335 slow; hold +0.075 fast
latency, final netlist              9 core cycles at 7.5 and at 6.667 ns
clock tree                          core_clk 2.199 ns mean, 0.427 ns skew, lanes 2.192 ns
IR sum                              133 MHz VDD 0.107%, VSS 0.151%; 150 MHz VDD 0.115%, VSS 0.166%
crosstalk                           chip 0.250 slow, 0.252 fast; lane 0.200 and 0.188
power less the pads                 23.72 mW at 133 MHz (target 27.4), 24.96 mW at 150 MHz
final report against sign-off       44 classes within 0.5 ps of lrx_chip_150
hand-off                            HANDOFF CHECK PASS; HANDOFF TIMING PASS at both grades
==================================  ===================================================================

Power at the typical corner by class, from sign-off's instance tables (``own-power``):

===============================  ==========  ==========
class (mW)                       133 MHz     150 MHz
===============================  ==========  ==========
clock trunk and distribution     4.351       4.835
clock gates' clock pins          1.268       1.338
gated branches                   0.943       0.952
SRAM clock feed                  0.351       0.395
ungated registers                4.782       5.248
gated registers                  5.271       5.323
logic                            2.492       2.522
SRAMs                            0.261       0.243
lanes (four)                     4.004       4.103
less the pads                    23.72       24.96
pads                             61.20       61.22
===============================  ==========  ==========

Release 3.0 drew 24.36 mW less the pads (run 52). The clock trunk and the ungated registers rise by 11%
and 10% at 150 MHz, as the plan expected for the classes that scale with the clock, and the gated
registers by 1%. Each lane instance on the chip workload draws 1.003 to 1.046 mW at 133 MHz and 1.028 to
1.068 mW at 150 MHz (``lane-power``).

Against run 52
--------------

``python3 flow/compare_runs.py`` on run 52's reports against run 57's. At 133 MHz the chip gives 137
figures, 35 of them worse, and the lane 125 figures, 44 worse. The larger ones, with their causes:

====================================  ========  ========  ===============================================
figure                                run 52    run 57    cause
====================================  ========  ========  ===============================================
chip output_hold, shift, slow (ns)    6.333     6.149     DAC and return ports in shift mode on a new
                                                          tree; not traced further
chip ref_clk arrival, slow (ns)       2.041     2.211     the return band's tree rebuilt on a new
                                                          placement (17 levels for 18); not traced
chip clock_skew_ns (sign-off)         0.850     0.904     core_clk's few registers above the 99th
                                                          percentile; not traced further
chip ir_drop_pct                      0.102     0.128     not traced; 2% share
chip min_period, func, slow (ns)      4.706     4.621     a lane's core_clk pin, sign-off's pulse check
lane hold, func, slow (ns)            0.314     0.174     the lane synthesized and placed at 6.667 ns
                                                          (1,004 cells for 1,008); hold is met with
                                                          its fast-corner +0.074 ns
lane recovery, shift, slow (ns)       27.43     26.77     the reset request's tree, 40 ns period
lane wire length (um)                 50,072    51,048    a new placement of the lane
lane clock_slew_ps                    49.8      60.7      a new lane tree; the limit is 150 ps
====================================  ========  ========  ===============================================

A row stands for every mode and corner of its check that moved the same way. The other worse figures
moved by less than 0.13 ns or 0.03 mW (the chip's minimum period in shift mode by 0.12 ns, the lane's
shift hold at the slow corner by 0.06 ns), or, for the lane's wire capacitance (+3.4%), vias (+0.4%),
static drop (0.019% to 0.023%) and clock skew (+0.019 ns) and the chip's clock pin slew (114 to 118 ps),
with the new placement and routing of both levels. None of these was traced one by one. Against run 52's 133 MHz report the 150 MHz reports show
the shorter period in every functional setup, recovery, pulse-width and minimum-period figure, and the
faster workload in every power figure (chip 85.60 to 86.17 mW with the pads) and in the static drop
(0.102% to 0.142% at the chip). Setup at the slow corner is +1.453 ns at 133 MHz and +0.620 ns at
150 MHz, against run 52's +0.771 ns at 133 MHz.

The layout picture (``runs/lrx_chip_final.png``) and the close view of the SRAM feed
(``runs/lrx_chip_sram_feed_close*.png``) were drawn from run 55's DEF, which equals run 57's.

Not checked
-----------

- The SRAM lead is set at the slow corner on placement estimates only; the fast corner's leads follow.
- The feed's routed nets detour around the macros (six spine nets route 591 to 768 um), which was read
  and left.
- The typical corner is not in the flow's final report or its comparison with sign-off, and capture mode
  is timed only by the own flat timing.
- The causes marked "not traced" above were not traced.
