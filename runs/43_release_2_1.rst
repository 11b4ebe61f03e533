Runs 43 to 45: release 2.1, the metal-only ECO
==============================================

Release 2.1 builds the sample format select (CONTROL bit 3, run 42) into release 2.0's routed chip
from its spare cells, with every cell in its place. ``make signoff`` first rebuilds release 2.0 exactly,
then runs the ECO stage on its routed database (``make -f eco/meco.mk chip-meco-gds``) and signs off
the result as lrx_chip-meco under the chip's limits. This record gives the runs that decided it:

- run 43, the development builds of the ECO in one build folder seeded with run 41's build, four
  threads and eight in the router, with three whole sign-offs of lrx_chip-meco and the ECO's own checks;
- run 44, ``make signoff`` of 19e6fac on a clean clone beside the lock with an empty build folder,
  which failed only the gate simulation of lrx_chip-meco, on a check that the testbench patch had added;
- run 45, ``make signoff`` of 92da4bd on a clean clone with an empty build folder, then the release runs,
  the kit's extra DRC rules on the ECO chip and on the lane, and ``make handoff`` on its build.

What the layout offered
-----------------------

Reading release 2.0's routed database changed the plan's cell list in one place. Synthesis had kept
CONTROL bit 3 as a flop on CONTROL's gated leaf with its data input tied low, its output already in the
read multiplexer, and had removed the held and captured data bits behind it (``data_hold[3]`` in the
SPI clock domain and ``access_data[3]`` in the core domain), since nothing read them. So the ECO takes
the bit's own flop, moves its input from the tie to the captured bit, and builds the two missing bits
from set 0 in the control band. The read-back needs no gate, and the freed tie cell joins the spare
list.

=====================================  ==============================================  =====================
function                               cells                                           set
=====================================  ==============================================  =====================
``data_hold[3]`` and its load mux      ``flop1``, ``mux0``, ``nor0`` (load enable)      0 (control band)
``access_data[3]``                     ``flop0``                                       0 (control band)
crossing repeaters, about 1.9 mm       ``buffer0`` of each                             1, 11, 21, 22
synchronizer clear driver              ``buffer0``                                     4 (DAC region)
two-flop synchronizer                  ``flop0``, ``flop1``                            5 (DAC region)
select held off by test_mode           ``inverter0``, ``nor0``                         5
bit 15 mux and its driver              ``mux1``, ``buffer1``                           5
=====================================  ==============================================  =====================

The flops take the leaves of their neighbours (``data_hold[7]``, ``access_data[6]``, and ``dac_d[15]``
for the synchronizer) and go into the chains just ahead of a flop on the same leaf, the synchronizer's
first stage ahead of its last, so no chain ends on a first stage. Bit 15 leaves its register through two
inverters of the timing repair; the mux takes the first one's input and output, so the register's hold
path, which taps the first inverter, is unchanged and only the pad path passes the mux. The chain that
leaves on ``dac_d[15]`` joins after the mux, at the scan-out mux that test_mode selects, so in this
layout the mux never sees shifted data at the pin, and the test_mode gate (M1) is kept as the plan has it.

Run 43: development
-------------------

The stage takes 3 s for the edits and the router (0 violations after the fifth pass, no antenna
violation) and about 3 minutes for metal fill, the final report and the GDS. Three whole sign-offs of
lrx_chip-meco were run on its builds.

First build. The mux drove the 290 um wire up to the second inverter itself. The flow's timing of
the ECO gave the DAC port 0.59 ns of mux delay at the slow corner. Sign-off failed four checks:
``crossings`` (the new held and captured bits were not recognized as the SPI bits' crossing, since
their outputs were named ``data_hold_3``), ``equiv`` and ``rtl`` (one register each,
``data_hold_3``: reset and next state differ) and ``record`` (no row yet). DRC, LVS, frozen, slack and
the rest passed. A buffer of set 5 now drives the wire, which gave back 0.07 ns at the fast corner and
0.18 ns at the slow one on the same extraction, and the new outputs carry the registers' names.

Second build. ``equiv`` still failed on ``data_hold[3]``. The clear had been taken from the nearest
``rst_n`` leaf with room, and that leaf is an ``sg13g2_inv_16``: the tree also ends in inverting leaves
for active-high loads. The stage now takes a leaf only if the inverters between it and the tree's root
match those above the neighbouring flops' own leaf. The third build's sign-off (with ``--record``) gave
SIGNOFF PASS, 31 passed.

Own checks. ``make -f eco/meco.mk meco-checks`` then failed the crosstalk check on three nets over the
bound, all stretched by the ECO::

    crosstalk: FAIL, lrx_chip fast: 3 nets over 0.30 of VDD, worst 0.370 on lrx_reset_dac_count_level1_0_out
      0.370  async    0.896  84.1  48.1  lrx_reset_dac_count_level1_0/X (sg13g2_buf_4)
      0.321  async    0.245  30.8  13.5  lrx_rst_n_level1_2/X (sg13g2_buf_16)  worst aggressor lrx_scan_en_level1_15_out
      0.314  scan_en  0.734  36.1  18.5  lrx_scan_en_level1_162/X (sg13g2_buf_4)

The toggle's clear is a ``buf_4`` leaf, and the synchronizer sat 430 um away on it. The nearest leaves
with room for the held and captured bits lie 230 to 300 um from set 0, since every leaf beside it has
eight sinks, and the new clear and scan enable ran together. The synchronizer's clear now comes from a
buffer of set 4 beside the toggle, and every clear, scan enable and test-mode leaf that the ECO
stretches takes the trees' triple spacing (``lrx_spaced3``). The fourth build read 0.250 slow and 0.276
fast, release 2.0's figures, and passed every own check on the development folder.

Run 44: make signoff
--------------------

Run 44 was the first ``make signoff`` of the ECO from a clean clone (19e6fac). It rebuilt release 2.0
with a final DEF byte for byte equal to run 41's, and lrx_lane and lrx_chip passed. lrx_chip-meco
failed one check::

    FAIL  gatesim      23 of 24 items passed, 542 s
            fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: MISMATCH at
            374007.6 ns: DAC pins b058 with test_mode high, two's complement 6a19

The testbench patch had added a check of the DAC pins with test_mode high, to catch a missing test_mode
gate. On the RTL and on synthesis's netlist that holds, but on the final netlist test_mode puts the scan
chains' ends on dac_d, so the pins carry chain data there. The check came out of the patch (92da4bd),
and the gate is left to the scan shift simulation, which shifts ones through the synchronizer's second
stage in chain 6 while chain 0 leaves on ``dac_d[15]``. Every other check of run 44 passed, the own
checks included, and its ECO chip is the one that run 45 rebuilt.

Run 45 is ``make signoff`` of 92da4bd on a clean clone with an empty build folder, 56.5 minutes of wall time, exit status 0. Its
release 2.0 DEF, lane DEF and ECO DEF are byte for byte those of run 44, and release 2.0's chip DEF is
run 41's::

    SIGNOFF PASS lrx_lane: 28 passed
    SIGNOFF PASS lrx_chip: 31 passed
    SIGNOFF PASS lrx_chip-meco: 32 passed
    PASS  frozen       4 of 4 items passed (cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0,
                       nets_rerouted 227)
    PASS  record       17 of 17 items passed

Every own check passed on the ECO chip with release 2.0's lane (``make -f eco/meco.mk meco-checks``):
flat timing in every mode, outputs after reset, latency on the netlist (9 cycles), port clocks, the
clock trees (core_clk 2.217 ns mean, 0.221 ns skew, as in run 41), the IR sum (VDD 0.110%, VSS 0.116%),
scan shift through all 17 chains with no failure (chains 6, 14 and 15 now 526, 517 and 525 flops), the
bond list, signal layers, utilization (chip 64.7%, lane 58.6%), the reset trees, crosstalk (chip 0.250
slow and 0.276 fast, lane 0.233 and 0.225), data transition (chip 0.619 ns, lane 0.434 ns) and the
scan enable and test-mode trees (0.198 and 0.197 ns).

On run 45's build, each with its own ``--out``: ``signoff run signoff/lrx_lane.toml --release`` gave
SIGNOFF PASS (28 passed) and ``signoff run signoff/lrx_chip_meco.toml --release`` SIGNOFF PASS (32
passed). The kit's extra DRC rules passed on the lane (``signoff/lrx_lane_extra.toml --only drc``,
0 markers in 36 s, with the note that density was not checked) and on the ECO chip
(``signoff/lrx_chip_meco_extra.toml --only drc``, lanes as black boxes, 0 violations in 31 minutes). ``make handoff`` at
2db047b (run 45's build with the hand-off fixes of 97ad3ca) ended with HANDOFF CHECK PASS, naming the
three spare outputs that drive nothing (``rebuffer8773/Y``, ``rebuffer8834/Y`` and the freed tie's
``L_LO``), and ``make handoff-timing RUN=45`` with HANDOFF TIMING PASS. Before those fixes the check
failed on run 44's hand-off, since the spare-cell file kept the database's escaped names
(``control\[3\]``) where the netlist has none.

The ECO's timing against sign-off
---------------------------------

The ECO stage times its own database on the flow's extraction, read as release 2.0's final report reads
it (without the port nets, at each corner's capacitance), and fails on any driven and loaded net that the
extraction lacks: all 37,343 were there, with 46 of the 47 changed nets (the 47th, the freed tie's, has
no load). ``make -f eco/meco.mk meco-parasitics-probe`` removes the section of one crossing wire from a
copy of the extraction, and the stage then fails::

    check_parasitics: 1 nets without parasitics: lrx_meco_offset_binary_1
    meco-parasitics-probe: the timing stage fails without lrx_meco_offset_binary_1's parasitics, as it must

The table sets the stage's figures beside the same session on sign-off's extraction (``parasitics/``
of lrx_chip-meco, run 44's build, whose layout run 45 repeats). Sign-off itself reports the DAC port at
+0.829 ns at the slow corner and +0.554 ns at the fast one; the session sets no derate, which we take
to be the difference. Slack in ns, the gap in the last column.

=====  ======  ==========================================  =====  ==========  ===========  =======
mode   corner  path                                        check  ECO stage   sign-off's   gap
                                                                              extraction
=====  ======  ==========================================  =====  ==========  ===========  =======
func   slow    DAC port (format select to the pins)        setup  0.777       0.793        -0.016
func   fast    DAC port (format select to the pins)        setup  0.546       0.541        +0.005
func   slow    format select to the pins                   hold   0.591       0.582        +0.009
func   fast    format select to the pins                   hold   0.203       0.201        +0.002
func   slow    crossing into the synchronizer              setup  5.809       5.828        -0.019
func   fast    crossing into the synchronizer              setup  6.835       6.815        +0.020
shift  fast    hop into ``data_hold[3]``                   hold   0.203       0.200        +0.003
shift  fast    hop out of ``data_hold[3]``                 hold   0.173       0.164        +0.009
shift  fast    hop out of ``access_data[3]``               hold   0.209       0.192        +0.017
shift  fast    hop into the synchronizer's first stage     hold   0.276       0.274        +0.002
shift  fast    first stage to last stage                   hold   0.177       0.176        +0.001
shift  fast    hop out of the last stage                   hold   0.203       0.201        +0.002
func   fast    ``access_data[3]`` to CONTROL bit 3         hold   0.210       0.192        +0.018
=====  ======  ==========================================  =====  ==========  ===========  =======

The crossing's hold is untimed in functional mode, as the constraints have it between core_clk and
dac_clk. The largest gap of all the stage's figures, 45 ps on the hop out of ``access_data[3]`` at the slow
corner (+0.632 against +0.587 ns, in both modes), is within the 50 ps that the flow's figures are held to.

Spare cells
-----------

The ECO took 15 of the 480 spare cells, from sets 0, 1, 4, 5, 11, 21 and 22; three cells joined the
list (the two repair inverters, now tied to sets 25 and 16, and the freed tie cell of CONTROL bit 3, in
set 0). What stays for the next fix: all 30 sets keep their ``buf_16``, their tie cells and their
``a21oi_1``. Sets 0 and 5 have no flop left. Set 0 keeps its buffers, ``mux1``, ``nor1``, both nands
and both inverters, and set 5 keeps ``buffer0``, ``mux0``, ``nor1``, both nands and ``inverter1``. The
other 28 sets are whole, but for ``buffer0`` of sets 1, 4, 11, 21 and 22. The
hand-off's spare-cell file gives the state of every cell. ``runs/lrx_chip_meco_close.png`` shows the
cells taken, with their nets, over the whole chip, and ``runs/lrx_chip_meco_close_1.png`` to ``_5.png``
each window (set 0 in the control band, the three repeaters, and set 5 with set 4's buffer).

Before and after
----------------

``python3 flow/compare_runs.py`` on run 41's lrx_chip report against run 44's lrx_chip-meco report
(137 figures, 37 worse); run 45's report is equal to run 44's in all 137 figures. Lines that moved by more than a picosecond or a
rounding step::

    figure                                   before (lrx_chip)  after (lrx_chip-meco)  change
    output_setup/func/slow_1p08V_125C        1.46               0.8286                 -0.6319  worse
    output_setup/func/typ_1p20V_25C          1.044              0.6536                 -0.3907  worse
    output_setup/func/fast_1p32V_m40C        0.7987             0.5545                 -0.2442  worse
    setup/func/slow_1p08V_125C               0.9775             0.9775                 -1e-05   worse
    removal/func/slow_1p08V_125C             0.6231             0.6412                 +0.0182  better
    removal/func/fast_1p32V_m40C             0.216              0.2211                 +0.0052  better
    recovery/shift/slow_1p08V_125C           4.413              4.415                  +0.002   better
    hold/shift/fast_1p32V_m40C               0.1328             0.1319                 -0.0009  worse
    hold/func/fast_1p32V_m40C                0.138              0.138                  +2e-05   better
    wire_length_um                           2.259e+06          2.264e+06              +5132    worse
    vias                                     295069             295315                 +246     worse
    power_mw                                 93.93              93.52                  -0.4063  better
    workload_ns                              1282201            1.339e+06              +5.655e+04 moved
    workload_energy_nj                       1.204e+05          1.252e+05              +4768    worse
    ir_drop_pct                              0.09933            0.09917                -0.0002  better
    wire_capacitance_slow_1p08V_125C_pf      355.6              356.6                  +0.9273  worse
    clock_arrival_ref_clk_func_slow_...      2.171              2.173                  +0.0019  worse
    clock_arrival_spi_sclk_func_slow_...     0.9188             0.9211                 +0.0023  worse
    port_skew_ns                             0.6439             0.6462                 +0.0023  worse
    clock_slew_ps                            57.62              56.09                  -1.538   better

What got worse, and why:

- The DAC port's setup, by 0.24 ns at the fast corner (+0.799 to +0.554 ns) and 0.63 ns at the slow one
  (+1.46 to +0.83 ns), and the port skew by 2 ps. The worst path is new: the synchronizer's last stage
  through the select's inverter and gate, the mux and its buffer to bit 15's second inverter, about
  0.45 ns at the fast corner, where bit 15's register reached that inverter through one inverter before.
  A mux on the pin's path cannot be had for less, and the margin stays positive at every corner. At the
  slow corner the chip's worst setup is now this port (+0.829 ns) and no longer the SRAM read path
  (+0.977 ns, unchanged).
- Hold in shift mode at the fast corner, by 0.9 ps (+0.1328 to +0.1319 ns), on the same path as before
  (``u_return.u_width_crossing.held[2]`` to ``dst_data[2]``). Its capture clock, ref_clk, arrives 0.9 ps
  later (sign-off's clock arrival figures), and spi_sclk 0.8 ps later; we take this to be the new wires'
  capacitance beside those trees' leaves, since no cell moved, and did not trace it further.
- Wire length (+0.23%), vias (+246) and wire capacitance (+0.3%): the new wires, and 227 nets in all
  routed again where the router moved neighbours.
- Workload energy: the patched bench's workload runs 4.4% longer, since it changes the format inside
  packets; the average power is 0.41 mW lower over that workload.

Internal setup at the slow corner (+0.977 ns), hold in functional mode (+0.138 ns), recovery and
removal, the clock trees, crosstalk, data and tree transition, IR drop, utilization, latency, throughput
(90.01 MSPS) and the scan shift through every chain are where run 41 put them or better.

What was not run, and what is weaker
------------------------------------

- The DAC port's setup margin is smaller than release 2.0's, as above.
- The testbench no longer checks the test_mode gate at the pins, so a bench run would not catch its
  loss; the scan shift simulation stands for it on the layout, and equivalence compares only functional
  mode. Run 42's second mutant draw (``--seed 1``) misses the mutant bar on release 2.0's logic, as it
  does on release 2.0 itself.
- The bench simulates without delays, so the third dac_clk edge that a metastable first stage can add
  is argued in the specification, not simulated.
- The 0.9 ps of shift-mode hold was not traced beyond sign-off's clock arrival figures.
- The flow's final report in shift mode still differs from sign-off by up to 160 ps on paths with 2 ns
  or more of slack (integration notes); in functional mode every path class is within 50 ps.
- The kit's extra DRC rules on the lane report that density was not checked.
- The crosstalk check's modelling limits and the other open items of release 2.0 stand.
