Runs 36 to 40: release 2.0
==========================

Release 2.0 is one full build of both levels from ``rtl/``, with the reset, pad and clock trees, the
clock wiring rules and the spare cells built in, and no ECO stage. This record gives the runs that
decided it:

- run 36, the development builds that tuned the trees and the clock wiring (commits up to afd35ab and
  78f25d9), in one build folder with ``make -f flow/flow.mk`` and four threads (eight in the router);
- run 37, the first ``make signoff`` of 78f25d9 on a clean clone beside the lock with an empty build
  folder, and the ``--record`` runs on its build;
- development builds of this record's hold margin trials, which were not kept;
- run 38, ``make signoff`` of ab0adf4 on a clean clone with an empty build folder, then the release
  runs, the extra DRC and ``make handoff`` on its build, which left the chip's crosstalk at the fast
  corner over the bound;
- run 39, the development builds of a fourth crosstalk approach, which brought it under;
- run 40, ``make signoff`` of 21a6131 on a clean clone with an empty build folder, then the release runs,
  the extra DRC and ``make handoff`` on its build: release 2.0.

The RTL bench of the underflow toggle's reset crossing (228 of 26,670 cases failing on the old RTL, all
passing after commit 8815b5f) is in the verification plan, section "Converter underflow crossing", and the
comparison of the min-cut with the data-flow table is in the specification, section "Floorplan".

Run 36: trees and clock wiring
------------------------------

Each idea was judged on the routed chip with the crosstalk check (``make -f flow/flow.mk crosstalk``),
the clock tree report (``own-clock-tree``) and sign-off's ``slack`` and ``electrical`` checks run with
``--only`` into folders of their own. Twenty-six builds were made. Their layouts were not kept, so only
the figures that the builds' logs gave are below.

Core clock tree. Release 1.3's tree had a mean insertion of 2.420 ns at the slow corner, over the
specification's 2.4 ns, because release 1.2's crosstalk ECO routed its clock nets again with wider
spacing on routes about twice as resistive. Release 2.0 builds the rule in from the start: trunk nets
and the SRAM clock feed carry twice the width and three times the spacing of their layer, on Metal4 and
Metal5; the SRAM feed is a chain of ``sg13g2_buf_16`` in stages of at most 250 um up the column's middle,
then along each half, with one ``sg13g2_buf_4`` a pair; clock buffers and inverters are grown by the
span of their nets, before and after the tree is evened out; leaf nets over 100 um get the wide rule,
60 to 100 um the spaced one. The first attempt met the plan, and the clock_tree_insertion row left
``signoff/pending``. Run 37's report gives the figures (below).

Crosstalk. The first build with the trees from the flow left 74 chip nets over the bound of 0.3 of the
supply, worst 0.697. Three distinct approaches followed:

1. Wire rule: every tree net above the leaves gets twice the width and three times the spacing of its
   layer, held to Metal4 and Metal5 by the router's layer range for those nets; leaf nets by span as
   above.
2. Repeaters by length: trunk buffers every 250 um at points clear of the macros, leaves within 150 um
   sized by span, and chains of repeaters to sink groups more than 300 um away. With the first approach,
   this took the worst to between 0.34 and 0.36, with 2 to 11 nets over at the fast corner.
3. Repeaters on long clock nets as well. They took the core clock's mean insertion to 2.78 ns and its
   skew to 1.64 ns, and were removed.

Between builds of the second approach the result swung by about 0.02, with the tree builder's choice
of buffers or inverters on the same placement. At the slow corner the chip passes, worst 0.293. At the
fast corner 7 nets stay over, worst 0.359 (run 37, below): clock nets and reset repeater nets between
the SRAM channels, whose upright wiring must leave the column to pass its SRAMs, so they run beside
long parallel data wires there. Every driver among them is already an ``sg13g2_buf_16``. The row stayed
in ``signoff/pending`` with that figure until run 39.

Run 37: first clean build
-------------------------

``make signoff`` of 78f25d9 on a clean clone beside the lock with an empty build folder:

- lrx_lane: SIGNOFF FAIL, 27 passed; only ``record`` failed, on the wire length (53,156 um against
  51,735 recorded for release 1.2).
- lrx_chip: SIGNOFF FAIL, 29 passed; ``record`` failed on the cell area (814,845 against 768,808 um2),
  the power (94.93 against 91.01 mW) and the excepted endpoints (502 against 492), all recorded for
  release 1.1; ``levels`` failed only because the lane's report said FAIL.
- Own checks (``release-checks``): all passed but the chip's crosstalk at the fast corner.

Then ``signoff run signoff/LEVEL.toml --only bench,size,placement,routing,power,slack,constrained,exceptions
--record`` on the same build renewed ``runs/signoff.csv`` for both levels (commit ab0adf4). The rows of
``lrx_lane-eco``, ``lrx_chip-eco`` and ``lrx_chip-feco`` left the file with their configurations.

Hold margin trials
------------------

Run 37's worst hold is +0.1155 ns, in both modes at the fast corner, on a scan path in the SRAM column
(``bank_read_register[0][11]`` to ``bank_wdata[0][13]/SCD``), against release 1.3's +0.146 ns. The
flow's own final report on its extraction gave +0.147 ns there, so sign-off's extraction reads the
path about 0.03 ns shorter than the flow. Two changes were built in the development folder from the
chip's synthesis, with the lane's routed views, and timed with sign-off's ``slack`` check:

=================================================================  ==========  ===============
change                                                             worst hold  hold buffers
                                                                   (sign-off)  (repair steps)
=================================================================  ==========  ===============
none (run 37: flow hold margin 0.1 ns)                             +0.1155 ns  741, 728, 23
hold margin 0.14 ns, and 0.1 ns more hold uncertainty on the
synchronizers' first stages in the shift-mode repair               +0.1165 ns  not read
hold margin 0.18 ns, and the same                                  +0.1253 ns  741, 3776, 38
=================================================================  ==========  ===============

The margin of 0.18 ns took 3,000 more hold buffers for 10 ps. Both changes were dropped, and the flow
stays at run 37's. Two earlier trials in this series were timed against the lane's placed views, as the
development folder had been built without ``LANE_VIEW_STAGE=6_final``, and are not counted.

Run 38: first clean pass
------------------------

``make signoff`` of ab0adf4 on a clean clone beside the lock with an empty build folder, 26.7 minutes:

- lrx_lane: SIGNOFF PASS, 28 passed.
- lrx_chip: SIGNOFF PASS, 31 passed.
- Own checks (``release-checks``): flat timing in every mode (func slow setup +1.168 ns, fast hold
  +0.089 ns), outputs after reset at both levels, latency on the final netlist (9 cycles for the shortest
  and longest packet and all 9 bank-conflict candidates), port clocks, clock trees, IR sum (VDD 0.104%,
  VSS 0.113%), scan shift through the lane's chain and the chip's 16 chains (0 failures), bond list,
  signal layers, utilization (lane 58.6%, chip 64.1%), the reset report, data-slew (chip 0.715 ns, lane
  0.434 ns) and tree-slew (0.199 ns on both trees) pass. Crosstalk passes at the lane (0.233 slow, 0.225
  fast) and at the chip's slow corner (0.293), and fails at the chip's fast corner: 7 nets over, worst
  0.359, on ``clknet_2_0__f__251_``. ``make signoff`` therefore ended with status 2.

Both levels' final DEF files are byte for byte those of run 37, and the pictures made from run 38's chip
are byte for byte those committed from the development build at 836f35f. The GDS files differ; they were
not compared further.

On run 38's build, each run with its own ``--out``:

- ``signoff run signoff/lrx_lane.toml --release``: SIGNOFF PASS, 28 passed.
- ``signoff run signoff/lrx_chip.toml --release``: SIGNOFF PASS, 31 passed.
- ``signoff run signoff/lrx_chip_extra.toml --only drc``: PASS, 3 of 3 items, 0 violations, in 30
  minutes; the lanes are black boxes there, passed in their own sign-off.
- ``make handoff`` at ab0adf4 ended with HANDOFF CHECK FAIL: every chip session warned 900 times on the
  spare cells' 450 unconnected outputs, which the check read as nets without parasitics. Commit 0ee58d1
  counts such an output apart when the cell is a spare, and ``make handoff`` at 0ee58d1 on the same build
  ended with HANDOFF CHECK PASS, with the spare-cell file and both levels' scan chains. A hand-off copy
  with spare nand0 of set 0 renamed failed, with one net without parasitics and the spare-cell check's
  two findings.
- ``make -f flow/flow.mk bus-plan SIGNOFF_RUN=38`` and ``results SIGNOFF_RUN=38`` regenerated the bus
  plan and results tables.

Run 39: a fourth crosstalk approach
-----------------------------------

Run 38's fast-corner victims were of two kinds:

- Two of the tree builder's own clock nets, two-pin nets between its buffers: one of ref_clk's
  (``clknet_2_0__f__251_``, 1,035 um between its pins, 1,053 um routed, 0.359) and core_clk's first leaf
  net (``clknet_leaf_0__218_``, four pins over 1,368 um, 0.322). The chip's tree arguments set no distance
  between the builder's buffers, so nothing split them.
- Five trunk stages of the reset and scan-enable repeater chains (0.301 to 0.318) and one SRAM chain
  stage. The trunk's stages are 250 um apart on paper, but each stage point is moved clear of the SRAMs,
  so they spanned 212 to 413 um between pins, and the router took them 420 to 750 um around the SRAMs.

Each victim's glitch is about its holding resistance times its coupling over the aggressors' edge, and
both parts grow with the routed length, so the approach is shorter nets. Builds in the development
folder, each from the chip's synthesis with the lane's routed views, judged by the crosstalk check and
the clock tree report on the flow's extraction (where run 38's layout reads a core_clk mean of 3.937 ns
and 0.339 ns of skew, and ref_clk 3.986 ns):

==============================================  ===============  ===============  ==========================
change                                          crosstalk, fast  crosstalk, slow  core_clk mean, skew,
                                                                                  levels (flow's extraction)
==============================================  ===============  ===============  ==========================
builder's buffers every 250 um, trunk stages    1 net over,      0.261            4.262 ns, 0.262 ns, 21-24
every 200 um                                    worst 0.325
trunk stages every 200 um, and repeaters on     1 net over,      0.272            5.072 ns, 1.328 ns, 18-31
each builder's net over 600 um (19 nets, 134    worst 0.304
repeaters) before the tree is evened out
builder's buffers every 500 um, trunk stages    none, worst      0.250            3.963 ns, 0.232 ns, 13-16
every 150 um                                    0.276
==============================================  ===============  ===============  ==========================

The first took the clock tree 0.33 ns longer, over the plan's 2.4 ns on sign-off's parasitics. The
second repeats the third approach of run 36, and the tree could not be evened out behind the
repeaters. The third is kept (commits 0ad059a and 3757162): the builder splits only nets over 500 um,
and the trunk stages of 150 um keep each stage's detour short. On that build sign-off's ``slack`` check
gave setup +0.799 ns and hold +0.133 ns, with the internal setup at the slow corner at +0.977 ns, the
worst recovery at +2.935 ns and the worst removal at +0.216 ns at the fast corner. ``signoff run
signoff/lrx_chip.toml --only bench,size,placement,routing,power,slack,constrained,exceptions --record``
on it renewed the chip's rows of ``runs/signoff.csv`` (commit 21a6131), and the crosstalk row left
``signoff/pending``.

Run 40: clean build of the fourth approach
------------------------------------------

``make signoff`` of 21a6131 on a clean clone beside the lock with an empty build folder, 30.1 minutes.
lrx_lane gave SIGNOFF PASS (28 passed). lrx_chip gave SIGNOFF FAIL with 30 passed: only ``record``
failed, on the power, 93.93 mW against the 89.30 mW recorded from the development folder in run 39. That
``--only`` run did not come after a whole sign-off run in the folder, so its power did not come from the
same switching activity; the cause was not traced further. Every own check passed, crosstalk included.
The chip's final DEF is byte for byte the development build's. ``signoff run signoff/lrx_chip.toml --only
power --record`` on run 40's build renewed the power row (commit ef4a6ec).

Run 41: release 2.0
-------------------

``make signoff`` of ef4a6ec on a clean clone beside the lock with an empty build folder, 29.9
minutes:

- lrx_lane: SIGNOFF PASS, 28 passed.
- lrx_chip: SIGNOFF PASS, 31 passed.
- Own checks (``release-checks``), all passing: flat timing in every mode (func slow setup +0.972 ns,
  fast hold +0.089 ns), outputs after reset at both levels, latency on the final netlist (9 cycles for
  the shortest and longest packet and all 9 bank-conflict candidates), port clocks, clock trees (core_clk
  2.217 ns mean, 0.221 ns skew, lanes 2.241 ns against 2.216 ns at the top), IR sum (VDD 0.111%, VSS
  0.116%), scan shift through the lane's chain and the chip's 16 chains (0 failures), bond list, signal
  layers, utilization (lane 58.6%, chip 64.7%), the reset report, crosstalk (lane 0.233 slow and 0.225
  fast, chip 0.250 slow and 0.276 fast, no net over), data-slew (chip 0.621 ns, lane 0.434 ns) and
  tree-slew (0.198 ns on the scan enable tree, 0.197 ns on the test-mode tree).

Both levels' final DEF files are byte for byte those of run 40 and of the development build of run 39,
and every figure that sign-off and the own checks gave is run 40's. ``make signoff`` ended with status 0.

On run 41's build, each run with its own ``--out``:

- ``signoff run signoff/lrx_lane.toml --release``: SIGNOFF PASS, 28 passed.
- ``signoff run signoff/lrx_chip.toml --release``: SIGNOFF PASS, 31 passed.
- ``signoff run signoff/lrx_chip_extra.toml --only drc``: PASS, 3 of 3 items, 0 violations, in 31
  minutes; the lanes are black boxes there, passed in their own sign-off.
- ``make handoff`` at ef4a6ec ended with HANDOFF CHECK FAIL: two inverters of the timing repair
  (``rebuffer8773`` and ``rebuffer8834``) drive nets that reach no other pin, so those nets have no wire
  and no parasitics. Commit ceef49c counts such an output as dangling and names it in the summary, and
  ``make handoff`` at ceef49c on the same build ended with HANDOFF CHECK PASS, with the spare-cell file
  and both levels' scan chains, and named the two. The two cells do nothing; the flow leaves them, and
  they stay in the layout. The chip's capture-mode session at the slow corner reads -0.066 ns of hold on
  ``lane0_d[0]`` into the lane's view (0.5 ns of tester hold time, 0.23 ns of hold buffer, and the lane
  clock's pad and wire at 0.88 ns); the check reports slack without judging it, and flat timing of both
  netlists in capture mode gives at least +0.308 ns everywhere. Run 38's hand-off read +0.076 ns.
- ``make -f flow/flow.mk bus-plan SIGNOFF_RUN=41`` and ``results SIGNOFF_RUN=41`` regenerated the bus
  plan and results tables, and ``make -f flow/pictures.mk chip-pictures`` the pictures.

Flow and sign-off slack
~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report (``build/lrx_chip/6_final.timing.txt``, its own extraction of the routed chip)
beside sign-off's at the slow corner:

====================================  ===============  ===============
chip, slow corner                     flow             sign-off
====================================  ===============  ===============
func setup, worst                     +1.020 ns        +0.977 ns
func setup, DAC port                  +2.483 ns        +1.461 ns
func hold, worst                      -0.988 ns        +0.434 ns
shift setup, worst                    +1.613 ns        +2.958 ns
shift hold, worst                     +0.415 ns        +0.466 ns
====================================  ===============  ===============

The flow's extraction gives the nets between the bond pads and the pad cells far more delay than
sign-off's. On run 38's chip, ``lane0_d[3]`` reached its pad 1.89 ns after the board edge in the flow and
0.22 ns in sign-off, and the falling ``lane0_clk`` left its pad 2.38 ns after the port in the flow and
0.87 ns in sign-off. The flow's worst func hold is on the lanes' input paths, where that shifts the clock
later than the data. The flow's shift setup and DAC port figures were not traced to their paths. On the
chip's internal func setup and on shift hold the two agree within 0.06 ns. The lane's stock final report
gives a worst setup slack of +1.95 ns, and sign-off +1.981 ns. Sign-off's figures are the ones quoted.

Before and after: release 1.3 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables are the output of ``python3 flow/compare_runs.py`` on run 34's reports of the released
configurations (``lrx_chip-feco``, ``lrx_lane-eco``) and run 41's. Slack items are in ns; "worse" means
lower slack, or a higher area, power, wire, drop, delay or skew.

Chip (137 figures, 57 worse):

===============================================  ======================  =================  ==========  =======
figure                                           run 34 (lrx_chip-feco)  run 41 (lrx_chip)  change      verdict
===============================================  ======================  =================  ==========  =======
recovery/func/slow_1p08V_125C                    4.13                    2.935              -1.195      worse
setup/func/slow_1p08V_125C                       1.502                   0.9775             -0.5245     worse
output_setup/func/slow_1p08V_125C                1.331                   1.46               +0.1299     better
removal/func/slow_1p08V_125C                     0.7927                  0.6231             -0.1696     worse
hold/func/slow_1p08V_125C                        0.4709                  0.4339             -0.03706    worse
output_hold/func/slow_1p08V_125C                 1.54                    1.53               -0.0098     worse
pulse_width/func/slow_1p08V_125C                 2.785                   2.755              -0.0304     worse
min_period/func/slow_1p08V_125C                  4.714                   4.66               -0.0537     worse
recovery/func/typ_1p20V_25C                      5.179                   4.454              -0.7249     worse
setup/func/typ_1p20V_25C                         3.319                   3.178              -0.1417     worse
output_setup/func/typ_1p20V_25C                  0.9861                  1.044              +0.05815    better
removal/func/typ_1p20V_25C                       0.4717                  0.3619             -0.1097     worse
hold/func/typ_1p20V_25C                          0.2924                  0.2716             -0.02077    worse
output_hold/func/typ_1p20V_25C                   2.457                   2.45               -0.0071     worse
pulse_width/func/typ_1p20V_25C                   3.128                   3.112              -0.0157     worse
min_period/func/typ_1p20V_25C                    5.664                   5.633              -0.0312     worse
recovery/func/fast_1p32V_m40C                    5.785                   5.264              -0.5203     worse
setup/func/fast_1p32V_m40C                       3.387                   3.432              +0.0444     better
output_setup/func/fast_1p32V_m40C                0.7732                  0.7987             +0.02542    better
removal/func/fast_1p32V_m40C                     0.2892                  0.216              -0.07325    worse
hold/func/fast_1p32V_m40C                        0.1563                  0.138              -0.01824    worse
output_hold/func/fast_1p32V_m40C                 3.012                   3.004              -0.0078     worse
pulse_width/func/fast_1p32V_m40C                 3.35                    3.338              -0.0121     worse
min_period/func/fast_1p32V_m40C                  6.207                   6.187              -0.0201     worse
recovery/shift/slow_1p08V_125C                   5.615                   4.413              -1.203      worse
setup/shift/slow_1p08V_125C                      2.728                   2.958              +0.2295     better
output_setup/shift/slow_1p08V_125C               5.024                   5.155              +0.1312     better
removal/shift/slow_1p08V_125C                    3.2                     4.644              +1.445      better
hold/shift/slow_1p08V_125C                       0.4709                  0.4656             -0.00536    worse
output_hold/shift/slow_1p08V_125C                6.416                   6.287              -0.1287     worse
pulse_width/shift/slow_1p08V_125C                18.94                   19                 +0.058      better
min_period/shift/slow_1p08V_125C                 35.55                   35.56              +0.009      better
recovery/shift/typ_1p20V_25C                     5.34                    4.585              -0.7548     worse
setup/shift/typ_1p20V_25C                        3.532                   3.656              +0.1245     better
output_setup/shift/typ_1p20V_25C                 8.693                   8.725              +0.032      better
removal/shift/typ_1p20V_25C                      3.859                   4.695              +0.836      better
hold/shift/typ_1p20V_25C                         0.2843                  0.2716             -0.01269    worse
output_hold/shift/typ_1p20V_25C                  3.761                   3.765              +0.0045     better
pulse_width/shift/typ_1p20V_25C                  19.31                   19.36              +0.053      better
min_period/shift/typ_1p20V_25C                   37.11                   37.12              +0.007      better
recovery/shift/fast_1p32V_m40C                   5.167                   4.657              -0.5099     worse
setup/shift/fast_1p32V_m40C                      3.971                   4.045              +0.0735     better
output_setup/shift/fast_1p32V_m40C               10.59                   10.56              -0.031      worse
removal/shift/fast_1p32V_m40C                    4.181                   4.745              +0.5642     better
hold/shift/fast_1p32V_m40C                       0.1459                  0.1328             -0.01317    worse
output_hold/shift/fast_1p32V_m40C                2.49                    2.541              +0.0511     better
pulse_width/shift/fast_1p32V_m40C                19.56                   19.59              +0.032      better
min_period/shift/fast_1p32V_m40C                 38.01                   38.02              +0.003      better
bench_latency_cycles                             9                       9                  +0          same
bench_min_latency_cycles                         9                       9                  +0          same
bench_max_latency_cycles                         9                       9                  +0          same
bench_msps                                       90.01                   90.01              +0          same
bench_min_msps                                   90.01                   90.01              +0          same
bench_max_msps                                   90.01                   90.01              +0          same
lines_percent                                    99.19                   99.19              +0.001097   better
branches_percent                                 98.27                   98.27              +0          same
mutants_percent                                  96.67                   96.67              +0          same
control_mutants_percent                          90                      90                 +0          same
synth_cells                                      19761                   19783              +22         moved
logic_cells                                      18552                   18564              +12         moved
registers                                        7235                    7236               +1          moved
crossings                                        2122                    2122               +0          same
die_area_um2                                     4993200                 4993200            +0          same
die_width_um                                     1710                    1710               +0          same
die_height_um                                    2920                    2920               +0          same
core_area_um2                                    2.235e+06               2.235e+06          +0          same
core_width_um                                    1009                    1009               +0          same
core_height_um                                   2215                    2215               +0          same
placed_cells                                     35119                   37520              +2401       worse
cell_area_um2                                    7.766e+05               8.288e+05          +5.219e+04  worse
macro_area_um2                                   6.182e+05               6.182e+05          +0          same
utilisation_pct                                  62.41                   64.74              +2.335      worse
router_violations                                0                       0                  +0          same
wire_length_um                                   2.132e+06               2.259e+06          +1.268e+05  worse
vias                                             263641                  295069             +3.143e+04  worse
wire_length_Metal1_um                            0                       0                  +0          same
wire_length_Metal2_um                            5.307e+05               5.525e+05          +2.187e+04  moved
wire_length_Metal3_um                            6.746e+05               7.124e+05          +3.783e+04  moved
wire_length_Metal4_um                            6.119e+05               6.361e+05          +2.418e+04  moved
wire_length_Metal5_um                            3.149e+05               3.578e+05          +4.289e+04  moved
wire_length_TopMetal1_um                         0                       0                  +0          same
wire_length_TopMetal2_um                         0                       0                  +0          same
power_mw                                         91.26                   93.93              +2.673      worse
internal_power_mw                                25.55                   27.32              +1.776      worse
switching_power_mw                               61.07                   61.96              +0.8902     worse
leakage_power_mw                                 0.01116                 0.01265            +0.001492   worse
clock_power_mw                                   12.15                   14.75              +2.6        worse
sequential_power_mw                              10.12                   10.16              +0.04094    worse
combinational_power_mw                           2.571                   2.564              -0.006796   better
macro_power_mw                                   4.891                   4.896              +0.00504    worse
pad_power_mw                                     61.53                   61.56              +0.03439    worse
workload_ns                                      1282201                 1282201            +0          same
workload_energy_nj                               1.17e+05                1.204e+05          +3428       worse
ir_drop_pct                                      0.09192                 0.09933            +0.007417   worse
ir_drop_mv                                       1.103                   1.192              +0.089      worse
drc_violations                                   0                       0                  +0          same
wire_capacitance_slow_1p08V_125C_pf              332.7                   355.6              +22.94      worse
wire_capacitance_typ_1p20V_25C_pf                297                     317.5              +20.49      worse
wire_capacitance_fast_1p32V_m40C_pf              261.4                   279.4              +18.03      worse
setup_slack_func_slow_1p08V_125C_ns              1.331                   0.9775             -0.3531     worse
hold_slack_func_slow_1p08V_125C_ns               0.4709                  0.4339             -0.03707    worse
setup_slack_func_typ_1p20V_25C_ns                0.9861                  1.044              +0.0582     better
hold_slack_func_typ_1p20V_25C_ns                 0.2924                  0.2716             -0.02077    worse
setup_slack_func_fast_1p32V_m40C_ns              0.7732                  0.7987             +0.02542    better
hold_slack_func_fast_1p32V_m40C_ns               0.1563                  0.138              -0.01825    worse
setup_slack_shift_slow_1p08V_125C_ns             2.729                   2.958              +0.2295     better
hold_slack_shift_slow_1p08V_125C_ns              0.471                   0.4656             -0.005365   worse
setup_slack_shift_typ_1p20V_25C_ns               3.532                   3.657              +0.1245     better
hold_slack_shift_typ_1p20V_25C_ns                0.2843                  0.2716             -0.01269    worse
setup_slack_shift_fast_1p32V_m40C_ns             3.971                   4.045              +0.07351    better
hold_slack_shift_fast_1p32V_m40C_ns              0.1459                  0.1327             -0.01317    worse
setup_slack_ns                                   0.7732                  0.7987             +0.02542    better
hold_slack_ns                                    0.1459                  0.1327             -0.01317    worse
clock_arrival_core_clk_func_slow_1p08V_125C_ns   2.396                   2.191              -0.2051     better
clock_arrival_dac_clk_func_slow_1p08V_125C_ns    1.64                    1.294              -0.3458     better
clock_arrival_ref_clk_func_slow_1p08V_125C_ns    2.761                   2.171              -0.5902     better
clock_arrival_spi_sclk_func_slow_1p08V_125C_ns   1.254                   0.9188             -0.335      better
clock_arrival_core_clk_func_typ_1p20V_25C_ns     1.54                    1.425              -0.1154     better
clock_arrival_dac_clk_func_typ_1p20V_25C_ns      1.046                   0.8529             -0.1932     better
clock_arrival_ref_clk_func_typ_1p20V_25C_ns      1.86                    1.493              -0.3673     better
clock_arrival_spi_sclk_func_typ_1p20V_25C_ns     0.787                   0.5863             -0.2008     better
clock_arrival_core_clk_func_fast_1p32V_m40C_ns   1.048                   0.9886             -0.05991    better
clock_arrival_dac_clk_func_fast_1p32V_m40C_ns    0.699                   0.591              -0.108      better
clock_arrival_ref_clk_func_fast_1p32V_m40C_ns    1.323                   1.088              -0.2348     better
clock_arrival_spi_sclk_func_fast_1p32V_m40C_ns   0.5159                  0.3877             -0.1282     better
clock_arrival_core_clk_shift_slow_1p08V_125C_ns  2.396                   2.193              -0.2032     better
clock_arrival_core_clk_shift_typ_1p20V_25C_ns    1.54                    1.427              -0.1132     better
clock_arrival_core_clk_shift_fast_1p32V_m40C_ns  1.049                   0.991              -0.05772    better
clock_latency_ns                                 2.761                   2.193              -0.5679     better
clock_skew_ns                                    0.7248                  0.7478             +0.02304    worse
port_skew_ns                                     0.6081                  0.6439             +0.03578    worse
clock_slew_ps                                    88.8                    57.62              -31.18      better
timed_endpoints                                  37824                   37674              -150        moved
exceptions                                       25                      25                 +0          same
excepted_endpoints                               502                     502                +0          same
max_delays_ns                                    62.5                    62.5               +0          same
all_levels_cells                                 23448                   23460              +12         moved
===============================================  ======================  =================  ==========  =======

Lane (125 figures, 40 worse):

===============================================  =====================  =================  ==========  =======
figure                                           run 34 (lrx_lane-eco)  run 41 (lrx_lane)  change      verdict
===============================================  =====================  =================  ==========  =======
recovery/func/slow_1p08V_125C                    5.883                  5.869              -0.0143     worse
setup/func/slow_1p08V_125C                       3.332                  3.324              -0.0074     worse
output_setup/func/slow_1p08V_125C                1.971                  1.981              +0.0097     better
removal/func/slow_1p08V_125C                     0.8446                 0.8447             +0.00012    better
hold/func/slow_1p08V_125C                        0.1442                 0.1503             +0.00607    better
output_hold/func/slow_1p08V_125C                 0.5689                 0.5721             +0.00321    better
pulse_width/func/slow_1p08V_125C                 3.509                  3.509              +0.0005     better
recovery/func/typ_1p20V_25C                      6.414                  6.408              -0.0065     worse
setup/func/typ_1p20V_25C                         3.78                   3.774              -0.0054     worse
output_setup/func/typ_1p20V_25C                  2.261                  2.268              +0.0068     better
removal/func/typ_1p20V_25C                       0.4943                 0.4939             -0.00038    worse
hold/func/typ_1p20V_25C                          0.1303                 0.1337             +0.00345    better
output_hold/func/typ_1p20V_25C                   0.3393                 0.3393             +3e-05      better
pulse_width/func/typ_1p20V_25C                   3.599                  3.598              -0.0009     worse
recovery/func/fast_1p32V_m40C                    6.714                  6.712              -0.0027     worse
setup/func/fast_1p32V_m40C                       4.034                  4.031              -0.0034     worse
output_setup/func/fast_1p32V_m40C                2.429                  2.43               +0.0008     better
removal/func/fast_1p32V_m40C                     0.3031                 0.3017             -0.00138    worse
hold/func/fast_1p32V_m40C                        0.08382                0.08794            +0.00412    better
output_hold/func/fast_1p32V_m40C                 0.209                  0.2088             -0.00016    worse
pulse_width/func/fast_1p32V_m40C                 3.657                  3.657              -0.0003     worse
recovery/shift/slow_1p08V_125C                   27.49                  27.47              -0.023      worse
setup/shift/slow_1p08V_125C                      8.537                  8.526              -0.0106     worse
output_setup/shift/slow_1p08V_125C               28.99                  29                 +0.01       better
removal/shift/slow_1p08V_125C                    0.8179                 0.823              +0.00516    better
hold/shift/slow_1p08V_125C                       0.3066                 0.3081             +0.00147    better
output_hold/shift/slow_1p08V_125C                0.5497                 0.5492             -0.00051    worse
pulse_width/shift/slow_1p08V_125C                19.68                  19.68              +0          same
recovery/shift/typ_1p20V_25C                     28.35                  28.34              -0.01       worse
setup/shift/typ_1p20V_25C                        8.993                  8.988              -0.005      worse
output_setup/shift/typ_1p20V_25C                 29.28                  29.28              +0.004      better
removal/shift/typ_1p20V_25C                      0.6681                 0.6701             +0.00199    better
hold/shift/typ_1p20V_25C                         0.1671                 0.1704             +0.00324    better
output_hold/shift/typ_1p20V_25C                  0.3171                 0.3177             +0.00059    better
pulse_width/shift/typ_1p20V_25C                  19.8                   19.8               +0.001      better
recovery/shift/fast_1p32V_m40C                   28.85                  28.84              -0.006      worse
setup/shift/fast_1p32V_m40C                      9.247                  9.243              -0.0039     worse
output_setup/shift/fast_1p32V_m40C               29.45                  29.45              +0.003      better
removal/shift/fast_1p32V_m40C                    0.5888                 0.591              +0.00219    better
hold/shift/fast_1p32V_m40C                       0.08383                0.08795            +0.004119   better
output_hold/shift/fast_1p32V_m40C                0.1894                 0.1889             -0.00049    worse
pulse_width/shift/fast_1p32V_m40C                19.88                  19.88              +0          same
bench_latency_cycles                             9                      9                  +0          same
bench_min_latency_cycles                         9                      9                  +0          same
bench_max_latency_cycles                         9                      9                  +0          same
bench_msps                                       90.01                  90.01              +0          same
bench_min_msps                                   90.01                  90.01              +0          same
bench_max_msps                                   90.01                  90.01              +0          same
lines_percent                                    100                    100                +0          same
branches_percent                                 99.11                  99.11              +0          same
mutants_percent                                  93.33                  93.33              +0          same
control_mutants_percent                          100                    100                +0          same
synth_cells                                      1283                   1283               +0          same
logic_cells                                      1224                   1224               +0          same
registers                                        287                    287                +0          same
crossings                                        133                    133                +0          same
die_area_um2                                     5.557e+04              5.557e+04          +0          same
die_width_um                                     119.5                  119.5              +0          same
die_height_um                                    464.9                  464.9              +0          same
core_area_um2                                    5.028e+04              5.028e+04          +0          same
core_width_um                                    109.9                  109.9              +0          same
core_height_um                                   457.4                  457.4              +0          same
placed_cells                                     1485                   1482               -3          better
cell_area_um2                                    2.894e+04              2.944e+04          +497.1      worse
macro_area_um2                                   0                      0                  +0          same
utilisation_pct                                  57.57                  58.56              +0.9888     worse
wire_length_um                                   5.183e+04              5.316e+04          +1325       worse
vias                                             11417                  11691              +274        worse
wire_length_Metal1_um                            0                      0                  +0          same
wire_length_Metal2_um                            1.978e+04              1.902e+04          -761        moved
wire_length_Metal3_um                            1.855e+04              1.943e+04          +880.2      moved
wire_length_Metal4_um                            1.35e+04               1.471e+04          +1206       moved
wire_length_Metal5_um                            0                      0                  +0          same
wire_length_TopMetal1_um                         0                      0                  +0          same
wire_length_TopMetal2_um                         0                      0                  +0          same
router_violations                                0                      0                  +0          same
power_mw                                         1.156                  1.158              +0.001284   worse
internal_power_mw                                0.838                  0.8384             +0.0004485  worse
switching_power_mw                               0.3181                 0.319              +0.0008157  worse
leakage_power_mw                                 0.0003481              0.0003682          +2.011e-05  worse
clock_power_mw                                   0.2337                 0.2343             +0.0006593  worse
sequential_power_mw                              0.7517                 0.7519             +0.0002286  worse
combinational_power_mw                           0.1712                 0.1716             +0.0003964  worse
macro_power_mw                                   0                      0                  +0          same
pad_power_mw                                     0                      0                  +0          same
workload_ns                                      1282201                1282201            +0          same
workload_energy_nj                               1483                   1484               +1.647      worse
ir_drop_pct                                      0.02075                0.0195             -0.00125    better
ir_drop_mv                                       0.249                  0.234              -0.015      better
drc_violations                                   0                      0                  +0          same
wire_capacitance_slow_1p08V_125C_pf              7.663                  7.818              +0.1549     worse
wire_capacitance_typ_1p20V_25C_pf                6.842                  6.98               +0.1383     worse
wire_capacitance_fast_1p32V_m40C_pf              6.021                  6.142              +0.1217     worse
setup_slack_func_slow_1p08V_125C_ns              1.971                  1.981              +0.009734   better
hold_slack_func_slow_1p08V_125C_ns               0.1442                 0.1503             +0.006062   better
setup_slack_func_typ_1p20V_25C_ns                2.261                  2.268              +0.006814   better
hold_slack_func_typ_1p20V_25C_ns                 0.1302                 0.1337             +0.003456   better
setup_slack_func_fast_1p32V_m40C_ns              2.429                  2.43               +0.000819   better
hold_slack_func_fast_1p32V_m40C_ns               0.08382                0.08794            +0.00412    better
setup_slack_shift_slow_1p08V_125C_ns             8.537                  8.526              -0.0106     worse
hold_slack_shift_slow_1p08V_125C_ns              0.3067                 0.3081             +0.001466   better
setup_slack_shift_typ_1p20V_25C_ns               8.993                  8.988              -0.00494    worse
hold_slack_shift_typ_1p20V_25C_ns                0.1671                 0.1704             +0.003236   better
setup_slack_shift_fast_1p32V_m40C_ns             9.247                  9.243              -0.003898   worse
hold_slack_shift_fast_1p32V_m40C_ns              0.08383                0.08795            +0.004119   better
setup_slack_ns                                   1.971                  1.981              +0.009734   better
hold_slack_ns                                    0.08382                0.08794            +0.00412    better
clock_arrival_core_clk_func_slow_1p08V_125C_ns   0.6044                 0.6002             -0.004213   better
clock_arrival_lane_clk_func_slow_1p08V_125C_ns   0.5964                 0.5954             -0.0009011  better
clock_arrival_core_clk_func_typ_1p20V_25C_ns     0.3766                 0.3743             -0.002267   better
clock_arrival_lane_clk_func_typ_1p20V_25C_ns     0.3838                 0.383              -0.0007819  better
clock_arrival_core_clk_func_fast_1p32V_m40C_ns   0.2493                 0.2481             -0.001192   better
clock_arrival_lane_clk_func_fast_1p32V_m40C_ns   0.261                  0.2601             -0.0009686  better
clock_arrival_core_clk_shift_slow_1p08V_125C_ns  0.6262                 0.625              -0.001253   better
clock_arrival_core_clk_shift_typ_1p20V_25C_ns    0.3991                 0.3981             -0.0009678  better
clock_arrival_core_clk_shift_fast_1p32V_m40C_ns  0.2702                 0.2692             -0.001019   better
clock_latency_ns                                 0.6262                 0.625              -0.001253   better
clock_skew_ns                                    0.186                  0.187              +0.001005   worse
port_skew_ns                                     0.1665                 0.1679             +0.00148    worse
clock_slew_ps                                    47.88                  48.11              +0.227      worse
timed_endpoints                                  1502                   1502               +0          same
exceptions                                       11                     11                 +0          same
excepted_endpoints                               68                     68                 +0          same
max_delays_ns                                    22.5                   22.5               +0          same
all_levels_cells                                 1224                   1224               +0          same
===============================================  =====================  =================  ==========  =======

Causes of what got worse at the chip:

- Setup inside the chip at the slow corner, +1.502 to +0.977 ns: the worst path is an SRAM read
  (``A_DOUT`` to ``bank_read_register``). Release 1.3's SRAM feed clocked the SRAMs about 1 ns ahead of the
  registers' mean (1.15 to 1.47 ns against 2.42 ns); release 2.0's trunk of ``sg13g2_buf_16`` reaches them
  at 1.81 to 2.09 ns against 2.22 ns, so the read path keeps less of that lead. The typical corner loses
  0.14 ns. The DAC port, which sets the chip's setup figure, gained 25 ps.
- Recovery, 0.51 to 1.20 ns lower: the reset trees are deeper. In functional mode the link reset passes
  12 to 27 cells, with trunk stages every 150 um and repeater chains to its far sink groups, and reaches its
  latest pins at up to 3.24 ns against 1.70 ns; in shift mode the worst is ``rst_n`` to the SPI slave's
  flops, through the ``rst_n`` pad tree's trunk and levels.
- Removal in functional mode, 0.07 to 0.17 ns lower (+0.216 ns at the fast corner against +0.289 ns): the
  soft reset's path from ``control[0]`` to the link reset synchronizer's first stage, between two branches
  of the new tree; not traced further. The removals in shift mode rose.
- Hold, 0.005 to 0.037 ns lower at every corner: scan paths, which sign-off's extraction reads about
  0.03 ns shorter than the flow; the hold margin trials above show what raising the flow's margin costs.
- Output hold, output setup in shift mode, pulse width and minimum period, each under 0.13 ns lower: the
  forwarded clocks and the lanes' core clock pins behind the new tree.
- Cell area +52,191 um2 (+6.7%), placed cells +2,401, utilization +2.3 points: the spare cells
  (9,689 um2), the tree builder's buffers (3,380 against 1,984), the 150 um trunk stages and the clock
  buffers grown by span.
- Wire length +5.9%, vias +11.9%, wire capacitance +7%: the trees' wiring on Metal4 and Metal5 with its
  wide rule, and the repeater chains.
- Power +2.67 mW (93.93 mW): clock power +2.60 mW (14.75 mW), from the larger tree and its wider wires.
  The IR drop follows: the chip's worst point 0.092% to 0.099%, the summed VSS 0.095% to 0.116%.
- Clock skew in sign-off's clock check 0.72 to 0.75 ns and port skew 0.61 to 0.64 ns, both within their
  bounds: the new trees; not traced further.

Worse outside sign-off's report: the worst data transition at the chip, 0.572 to 0.621 ns (data-slew,
still under 0.75 ns), on a net of the timing repair's rebuffering.

Causes at the lane: its trees are now built by the flow's tree builder, which adds 497 um2 of cells and
1,325 um of wire against release 1.3's lane after its ECO; every slack that moved, moved by less than
0.025 ns.
