Runs 36 to 38: release 2.0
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
  runs, the extra DRC and ``make handoff`` on its build.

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
long parallel data wires there. Every driver among them is already an ``sg13g2_buf_16``. The row stays
in ``signoff/pending`` with that figure.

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

Run 38: release 2.0
-------------------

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

Flow and sign-off slack
~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report (``build/lrx_chip/6_final.timing.txt``, its own extraction of the routed chip)
beside sign-off's at the slow corner:

====================================  ===============  ===============
chip, slow corner                     flow             sign-off
====================================  ===============  ===============
func setup, worst                     +1.289 ns        +1.176 ns
func setup, DAC port                  +2.379 ns        +1.377 ns
func hold, worst                      -0.808 ns        +0.433 ns
shift setup, worst                    +1.439 ns        +2.813 ns
shift hold, worst                     +0.436 ns        +0.433 ns
====================================  ===============  ===============

The flow's extraction gives the nets between the bond pads and the pad cells far more delay than
sign-off's: on ``lane0_d[3]`` the input reaches the pad 1.89 ns after the board edge in the flow and
0.22 ns in sign-off, and the falling ``lane0_clk`` leaves its pad 2.38 ns after the port in the flow and
0.87 ns in sign-off. The flow's worst func hold (-0.81 ns) is the lanes' input hold, where that shifts
the clock later than the data. The flow's shift setup and DAC port figures were not traced to their
paths. On the chip's internal func setup and on shift hold the two agree within 0.12 ns. The lane's stock final report gives a worst setup slack of +1.95 ns, and
sign-off +1.981 ns. Sign-off's figures are the ones quoted.

Before and after: release 1.3 against release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables are the output of ``python3 flow/compare_runs.py`` on run 34's reports of the released
configurations (``lrx_chip-feco``, ``lrx_lane-eco``) and run 38's. Slack items are in ns; "worse" means
lower slack, or a higher area, power, wire, drop, delay or skew.

Chip (137 figures, 60 worse):

===============================================  ======================  =================  ==========  =======
figure                                           run 34 (lrx_chip-feco)  run 38 (lrx_chip)  change      verdict
===============================================  ======================  =================  ==========  =======
recovery/func/slow_1p08V_125C                    4.13                    3.603              -0.527      worse
setup/func/slow_1p08V_125C                       1.502                   1.176              -0.3263     worse
output_setup/func/slow_1p08V_125C                1.331                   1.377              +0.0469     better
removal/func/slow_1p08V_125C                     0.7927                  0.9728             +0.1801     better
hold/func/slow_1p08V_125C                        0.4709                  0.4332             -0.03771    worse
output_hold/func/slow_1p08V_125C                 1.54                    1.619              +0.0788     better
pulse_width/func/slow_1p08V_125C                 2.785                   2.761              -0.0242     worse
min_period/func/slow_1p08V_125C                  4.714                   4.66               -0.0537     worse
recovery/func/typ_1p20V_25C                      5.179                   4.904              -0.2756     worse
setup/func/typ_1p20V_25C                         3.319                   3.259              -0.0605     worse
output_setup/func/typ_1p20V_25C                  0.9861                  1.004              +0.01785    better
removal/func/typ_1p20V_25C                       0.4717                  0.5798             +0.1082     better
hold/func/typ_1p20V_25C                          0.2924                  0.2329             -0.05949    worse
output_hold/func/typ_1p20V_25C                   2.457                   2.495              +0.0379     better
pulse_width/func/typ_1p20V_25C                   3.128                   3.112              -0.0162     worse
min_period/func/typ_1p20V_25C                    5.664                   5.633              -0.0312     worse
recovery/func/fast_1p32V_m40C                    5.785                   5.611              -0.1733     worse
setup/func/fast_1p32V_m40C                       3.387                   3.327              -0.06       worse
output_setup/func/fast_1p32V_m40C                0.7732                  0.7713             -0.00198    worse
removal/func/fast_1p32V_m40C                     0.2892                  0.3599             +0.07071    better
hold/func/fast_1p32V_m40C                        0.1563                  0.1155             -0.04075    worse
output_hold/func/fast_1p32V_m40C                 3.012                   3.037              +0.0252     better
pulse_width/func/fast_1p32V_m40C                 3.35                    3.336              -0.0146     worse
min_period/func/fast_1p32V_m40C                  6.207                   6.187              -0.0201     worse
recovery/shift/slow_1p08V_125C                   5.615                   4.827              -0.7883     worse
setup/shift/slow_1p08V_125C                      2.728                   2.813              +0.0842     better
output_setup/shift/slow_1p08V_125C               5.024                   5.295              +0.2717     better
removal/shift/slow_1p08V_125C                    3.2                     4.427              +1.227      better
hold/shift/slow_1p08V_125C                       0.4709                  0.4333             -0.0377     worse
output_hold/shift/slow_1p08V_125C                6.416                   6.245              -0.1706     worse
pulse_width/shift/slow_1p08V_125C                18.94                   19                 +0.061      better
min_period/shift/slow_1p08V_125C                 35.55                   35.56              +0.009      better
recovery/shift/typ_1p20V_25C                     5.34                    4.796              -0.5437     worse
setup/shift/typ_1p20V_25C                        3.532                   3.569              +0.0368     better
output_setup/shift/typ_1p20V_25C                 8.693                   8.887              +0.1941     better
removal/shift/typ_1p20V_25C                      3.859                   4.644              +0.7854     better
hold/shift/typ_1p20V_25C                         0.2843                  0.2329             -0.05141    worse
output_hold/shift/typ_1p20V_25C                  3.761                   3.637              -0.1239     worse
pulse_width/shift/typ_1p20V_25C                  19.31                   19.35              +0.04       better
min_period/shift/typ_1p20V_25C                   37.11                   37.12              +0.007      better
recovery/shift/fast_1p32V_m40C                   5.167                   4.75               -0.4175     worse
setup/shift/fast_1p32V_m40C                      3.971                   3.993              +0.0216     better
output_setup/shift/fast_1p32V_m40C               10.59                   10.72              +0.135      better
removal/shift/fast_1p32V_m40C                    4.181                   4.781              +0.6001     better
hold/shift/fast_1p32V_m40C                       0.1459                  0.1155             -0.03041    worse
output_hold/shift/fast_1p32V_m40C                2.49                    2.399              -0.0913     worse
pulse_width/shift/fast_1p32V_m40C                19.56                   19.58              +0.027      better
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
placed_cells                                     35119                   35703              +584        worse
cell_area_um2                                    7.766e+05               8.148e+05          +3.825e+04  worse
macro_area_um2                                   6.182e+05               6.182e+05          +0          same
utilisation_pct                                  62.41                   64.12              +1.711      worse
router_violations                                0                       0                  +0          same
wire_length_um                                   2.132e+06               2.255e+06          +1.226e+05  worse
vias                                             263641                  287746             +2.41e+04   worse
wire_length_Metal1_um                            0                       0                  +0          same
wire_length_Metal2_um                            5.307e+05               5.516e+05          +2.09e+04   moved
wire_length_Metal3_um                            6.746e+05               6.818e+05          +7241       moved
wire_length_Metal4_um                            6.119e+05               6.341e+05          +2.226e+04  moved
wire_length_Metal5_um                            3.149e+05               3.871e+05          +7.219e+04  moved
wire_length_TopMetal1_um                         0                       0                  +0          same
wire_length_TopMetal2_um                         0                       0                  +0          same
power_mw                                         91.26                   94.93              +3.671      worse
internal_power_mw                                25.55                   28.43              +2.886      worse
switching_power_mw                               61.07                   61.85              +0.7787     worse
leakage_power_mw                                 0.01116                 0.01239            +0.001234   worse
clock_power_mw                                   12.15                   15.72              +3.572      worse
sequential_power_mw                              10.12                   10.16              +0.04453    worse
combinational_power_mw                           2.571                   2.598              +0.0269     worse
macro_power_mw                                   4.891                   4.896              +0.004915   worse
pad_power_mw                                     61.53                   61.55              +0.02309    worse
workload_ns                                      1282201                 1282201            +0          same
workload_energy_nj                               1.17e+05                1.217e+05          +4707       worse
ir_drop_pct                                      0.09192                 0.096              +0.004083   worse
ir_drop_mv                                       1.103                   1.152              +0.049      worse
drc_violations                                   0                       0                  +0          same
wire_capacitance_slow_1p08V_125C_pf              332.7                   356                +23.26      worse
wire_capacitance_typ_1p20V_25C_pf                297                     317.8              +20.77      worse
wire_capacitance_fast_1p32V_m40C_pf              261.4                   279.7              +18.28      worse
setup_slack_func_slow_1p08V_125C_ns              1.331                   1.176              -0.1549     worse
hold_slack_func_slow_1p08V_125C_ns               0.4709                  0.4332             -0.03772    worse
setup_slack_func_typ_1p20V_25C_ns                0.9861                  1.004              +0.01787    better
hold_slack_func_typ_1p20V_25C_ns                 0.2924                  0.2329             -0.05949    worse
setup_slack_func_fast_1p32V_m40C_ns              0.7732                  0.7713             -0.001982   worse
hold_slack_func_fast_1p32V_m40C_ns               0.1563                  0.1155             -0.04075    worse
setup_slack_shift_slow_1p08V_125C_ns             2.729                   2.813              +0.08416    better
hold_slack_shift_slow_1p08V_125C_ns              0.471                   0.4332             -0.0377     worse
setup_slack_shift_typ_1p20V_25C_ns               3.532                   3.569              +0.03678    better
hold_slack_shift_typ_1p20V_25C_ns                0.2843                  0.2328             -0.05141    worse
setup_slack_shift_fast_1p32V_m40C_ns             3.971                   3.993              +0.02162    better
hold_slack_shift_fast_1p32V_m40C_ns              0.1459                  0.1155             -0.03041    worse
setup_slack_ns                                   0.7732                  0.7713             -0.001982   worse
hold_slack_ns                                    0.1459                  0.1155             -0.03041    worse
clock_arrival_core_clk_func_slow_1p08V_125C_ns   2.396                   2.113              -0.2836     better
clock_arrival_dac_clk_func_slow_1p08V_125C_ns    1.64                    1.49               -0.1503     better
clock_arrival_ref_clk_func_slow_1p08V_125C_ns    2.761                   2.319              -0.4423     better
clock_arrival_spi_sclk_func_slow_1p08V_125C_ns   1.254                   1.359              +0.1048     worse
clock_arrival_core_clk_func_typ_1p20V_25C_ns     1.54                    1.346              -0.1941     better
clock_arrival_dac_clk_func_typ_1p20V_25C_ns      1.046                   0.954              -0.09215    better
clock_arrival_ref_clk_func_typ_1p20V_25C_ns      1.86                    1.552              -0.3085     better
clock_arrival_spi_sclk_func_typ_1p20V_25C_ns     0.787                   0.8534             +0.06632    worse
clock_arrival_core_clk_func_fast_1p32V_m40C_ns   1.048                   0.907              -0.1415     better
clock_arrival_dac_clk_func_fast_1p32V_m40C_ns    0.699                   0.6441             -0.05488    better
clock_arrival_ref_clk_func_fast_1p32V_m40C_ns    1.323                   1.097              -0.2256     better
clock_arrival_spi_sclk_func_fast_1p32V_m40C_ns   0.5159                  0.5619             +0.04604    worse
clock_arrival_core_clk_shift_slow_1p08V_125C_ns  2.396                   2.113              -0.2828     better
clock_arrival_core_clk_shift_typ_1p20V_25C_ns    1.54                    1.346              -0.1938     better
clock_arrival_core_clk_shift_fast_1p32V_m40C_ns  1.049                   0.9074             -0.1414     better
clock_latency_ns                                 2.761                   2.319              -0.4423     better
clock_skew_ns                                    0.7248                  0.8093             +0.0845     worse
port_skew_ns                                     0.6081                  0.6858             +0.07772    worse
clock_slew_ps                                    88.8                    56.65              -32.15      better
timed_endpoints                                  37824                   37674              -150        moved
exceptions                                       25                      25                 +0          same
excepted_endpoints                               502                     502                +0          same
max_delays_ns                                    62.5                    62.5               +0          same
all_levels_cells                                 23448                   23460              +12         moved
===============================================  ======================  =================  ==========  =======


Lane (125 figures, 40 worse):

===============================================  =====================  =================  ==========  =======
figure                                           run 34 (lrx_lane-eco)  run 38 (lrx_lane)  change      verdict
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

- Setup inside the chip at the slow corner, +1.502 to +1.176 ns: the worst path is an SRAM read
  (``A_DOUT`` to ``bank_read_register``). Release 1.3's SRAM feed clocked the SRAMs about 1 ns ahead of the
  registers' mean (1.15 to 1.47 ns against 2.42 ns); release 2.0's trunk of ``sg13g2_buf_16`` reaches them
  at 1.73 to 2.08 ns against 2.14 ns, so the read path keeps less of that lead. The typical and fast
  corners lose 0.06 ns each; the DAC port at the fast corner, which sets the chip's setup figure, is
  2 ps lower.
- Hold, 0.03 to 0.06 ns lower at every corner: the worst paths are scan paths in the SRAM column
  (``bank_read_register`` to ``bank_wdata`` SCD), which sign-off's extraction reads about 0.03 ns shorter
  than the flow. The hold margin trials above show what raising the flow's margin costs.
- Recovery, 0.17 to 0.79 ns lower: in functional mode the link reset now passes 9 to 20 cells, with
  repeater chains to its far sink groups, and reaches its latest pins at up to 2.57 ns against 1.70 ns; in
  shift mode the worst is ``rst_n`` to the SPI slave's flops, now through the ``rst_n`` pad tree's trunk
  and levels.
- Shift-mode output hold, 0.09 to 0.17 ns lower: the DAC port's data against the forwarded clock, whose
  tree is new; it stays at +2.4 ns or more.
- Pulse width and minimum period, under 0.06 ns lower: the lanes' core clock pin, behind the new tree.
- Cell area +38,247 um2 (+4.9%), placed cells +584, utilization +1.7 points: the spare cells (9,689 um2),
  the trees' buffers and the clock buffers grown by span.
- Wire length +5.8%, vias +9.1%, wire capacitance +7%: the trees' wiring on Metal4 and Metal5 with its wide
  rule (Metal5 +72,190 um), and the repeater chains.
- Power +3.67 mW: clock power +3.57 mW from the grown clock buffers and the wider clock wires; the rest
  follows the wire capacitance. IR drop +0.004 points follows the power.
- Clock skew in sign-off's clock check 0.72 to 0.81 ns and port skew 0.61 to 0.69 ns (both within their
  bounds), and spi_sclk's arrival +0.10 ns: the new trees; not traced further.

Causes at the lane: its trees are now built by the flow's tree builder, which adds 497 um2 of cells and
1,325 um of wire against release 1.3's lane after its ECO; every slack that moved, moved by less than
0.025 ns.
