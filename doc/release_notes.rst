Electrum-LRX release notes
==========================

Release 4.1
-----------

Release 4.1 is commit 4513706, release 4.0's chip with its RTL mended against the interface specification.
Pads, outline, regions, SRAM column, spare sets, clocks, modes, limits and the locked testbench are
release 4.0's, and one layout is signed off at 133 MHz and at 150 MHz as before. The lane's RTL and
layout are unchanged. One ``make signoff`` of that commit from a clean checkout with an empty build
folder and an empty HOME (run 64) gave the sign-off column below, every own check passed on it at both
grades, and ``signoff/pending`` is empty, so release 4.1 is signed off at both grades.

=================  ==========================  ==========================
configuration      sign-off, run 64            release run, run 64
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_lane_150       SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
lrx_chip_150       SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
=================  ==========================  ==========================

``make signoff`` (41.7 minutes) ends with HANDOFF CHECK PASS and HANDOFF TIMING PASS at both grades. The
kit's extra DRC rules passed on the chip and on the lane of run 63, whose DEFs equal run 64's. The
release runs (``--release``, own output folder each) ran on run 64's build.

Mended in the RTL, each with a unit bench test that fails on release 4.0's RTL:

- Deskew training. A lane held its third /A/ after training started, before the distance two back was
  known, so a lane two /A/ intervals behind another was never advanced, and 16 idle compares timed the
  training out: 1 to 3 of 120 trainings at about 500 ns of skew, and some retrainings after a
  disagreeing /A/ column, came back x2 or x1. A lane now holds its fourth /A/, and no lane holds until
  every lane has reached one, so a lane that synced early no longer fills its FIFO while a late one
  catches up (deskew bench: restart_skew, retrain_skew, sync_skew).
- Deskew reference choice. Between two clean lanes one count apart, as x2 always has, the lane ahead
  was taken as the reference, so a character lost inside a packet dropped the packet's later columns
  into IDLE_ERRORS. The lane behind is now the reference, and the lane ahead gets the error character,
  so the packet is answered as a bad CRC-16 (deskew bench: x2_lost_byte).
- Accept unit. The answer and the unit's events now take the chip reset, as the expected ackID does, so
  a link_reset in the cycle after an accept no longer moves ACKID without counting the packet in
  ACCEPTED and the answer in ANSWER_DROPS (chip bench: accept_link_reset).
- Return lane. The answer drop report takes the chip reset, so a test-mode rst_n with the clocks stopped
  no longer leaves ANSWER_DROPS at 1 (chip bench: test_mode_power_up, test_mode_reset_drops).

The interface specification now says that other K codes are code errors, and gives the points that it
left open (release 4.0 RTL) on lock, IDLE_ERRORS, failed lanes, REALIGNS, bad symbols, error characters
in packets, overlong packets, LENGTH_ERRORS, DISCARDED, lane failure during a packet, ANSWER_DROPS, MISO
in a write frame and the lane block's ports.

The new netlist's layout met four faults of the flow, each mended where it arose: an inverter that the
floorplan's repair put on a reset net now moves to its loads' region before the reset tree is built (run
58 lost 0.33 ns at 150 MHz to one in the control region); buffers and inverters that drive nothing are
removed after global placement (run 61 left two, which the hand-off check refused); each scan lockup
latch drives its next flop through a ``buf_4`` beside it; and slew is repaired again after global routing
against half the limit, since the routed slew of long nets came out about twice the router's estimate
(run 62 had two nets at 0.83 ns). The ECO scripts of releases 1.2, 1.3 and 2.1 are kept in ``eco/``,
outside the build and CI, with the commit at which each runs.

==============================  ===============  ===============  ===============
figure                          run 57 (4.0)     run 64, 133 MHz  run 64, 150 MHz
==============================  ===============  ===============  ===============
setup, func, slow (ns)          +1.453, +0.620   +1.149           +0.682
setup, worst of all (ns)        +0.675, +0.620   +0.681           +0.681
hold, worst of all (ns)         +0.111           +0.086           +0.086
power less the pads (mW)        23.72, 24.96     23.82            25.08
pads (mW)                       61.20, 61.22     61.17            61.20
core_clk mean, skew (ns)        2.199, 0.427     2.100, 0.376     one tree
SRAM lead, slow corner (ns)     0.221 to 0.280   0.282 to 0.380   one feed
crosstalk, chip (of VDD)        0.250, 0.252     0.263, 0.269     one layout
wire length (mm)                2,219.4          2,268.3          one layout
==============================  ===============  ===============  ===============

Worse than release 4.0: setup at 133 MHz at the slow corner (+1.453 to +1.149 ns, while 150 MHz rose from
+0.620 to +0.682 ns), hold (+0.111 to +0.086 ns), power less the pads
(+0.10 mW at 133 MHz, +0.12 mW at 150 MHz), the SRAM lead (every bank over the 0.20 ns set on placement
estimates, up to 0.380 ns) and the wire length (+2.2%), all from the new placement and routing of the
chip. None of these was traced one by one. Latency (9 cycles), throughput (90.01 MSPS), the tolerated skew
and the die are unchanged.


Open items of release 4.1
-------------------------

- The deskew bench's sync_skew test with other seeds ends x2 in 3 of about 12,000 trainings (seeds 59,
  201 and 249), each with one lane at no skew and the others at 23 to 26 characters: the early lane
  reaches the training flush level (SKEW_LIMIT + 4 = 30 entries, also at depth 64) while the late lanes
  are advanced through their /A/ one compare at a time. This was traced but not mended.
- The training can pair lanes one /A/ apart when three successive /A/ intervals are equal, which the
  interface specification's rule allows; the next /A/ column then retrains the link once more (REALIGNS
  counts it). The deskew bench's realign test expects one realignment and fails so with 2 of 30 seeds at
  depth 32 (none on release 4.0's RTL), and phases with 2 of 200 at depth 64.
- With other seeds the deskew bench's lost_byte test fails 3 of 30 at depth 32 (a retraining where an
  error column is due) and narrow_idle_error 5 of 30 (9 on release 4.0's RTL); neither was traced. The
  older deskew tests' transmitter lets a frame delay an /A/ past 31 columns, which the interface
  specification does not allow; sync_skew keeps the /A/ on time.
- At DESKEW_DEPTH 16, which the chip does not build, restart_skew, retrain_skew and sync_skew's two fixed
  cases fail, since their skews are beyond that depth's tolerated 10 characters; the other tests pass
  there.
- The chip's mutant check catches 26 of 30, exactly its bar. Mutant 0 is caught only by the unit bench's
  9-cycle latency, which is the specification's figure; the interface specification allows 12 cycles.
- The chip bench's accept_link_reset reads two inner signals to place its sweep; the cause 4 answer of a
  lost character in x2 is checked in the deskew bench only, not at the chip's pins.
- The layout's wire length is 2.2% over release 4.0's, from global placement on, which was not traced,
  and ``runs/signoff.csv`` was recorded again on run 63.
- Release 4.0's open items stand.

Release 4.0
-----------

Release 4.0 is commit 8192356, a 150 MHz grade of the chip on the same RTL. One layout is closed at
150 MHz (core_clk 6.667 ns) and signed off twice, at 133 MHz as ``lrx_lane`` and ``lrx_chip`` and at
150 MHz as ``lrx_lane_150`` and ``lrx_chip_150``, each under its own locked limits. Every other clock,
port window, mode and limit, the function, the pads and their order, the outline, the SRAM column, the
regions, the 30 spare sets and the locked testbench are release 3.0's. One ``make signoff`` of that
commit from a clean checkout with an empty build folder and an empty HOME (run 57) gave the sign-off
column below, every own check passed on it at both grades, and ``signoff/pending`` is empty, so release
4.0 is signed off at both grades.

=================  ==========================  ==========================
configuration      sign-off, run 57            release run, run 57
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_lane_150       SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
lrx_chip_150       SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
=================  ==========================  ==========================

The kit's extra DRC rules passed on the chip and on the lane. ``make signoff`` ends with ``make
handoff`` (HANDOFF CHECK PASS, with each grade's functional constraints in the views) and ``make
handoff-timing`` (HANDOFF TIMING PASS at both grades).

==============================  ===============  ===============  ===============
figure                          run 52 (3.0)     run 57, 133 MHz  run 57, 150 MHz
==============================  ===============  ===============  ===============
setup, func, slow (ns)          +0.771           +1.453           +0.620
setup, worst of all (ns)        +0.659           +0.675           +0.620
hold, worst of all (ns)         +0.054           +0.111           +0.111
power less the pads (mW)        24.36            23.72            24.96
pads (mW)                       61.24            61.20            61.22
core_clk mean, skew (ns)        2.311, 0.300     2.199, 0.427     one tree
SRAM lead, slow corner (ns)     0.108 to 0.457   0.221 to 0.280   one feed
crosstalk, chip (of VDD)        0.279, 0.297     0.250, 0.252     one layout
wire length (mm)                2,278.6          2,219.4          one layout
==============================  ===============  ===============  ===============

What changed:

- Constraints: the functional SDCs read core_clk's period from ``LRX_CORE_PERIOD``, and the crossing
  bounds, the reset bounds and the lane's core-side port budgets (60% and 40% of the period) follow it.
  No SDC is copied per grade. Shift and capture stay at the tester's 40 ns in both grades (design
  review S1). The flow exports 6.667 ns to every stage and counts the period in each stage's stamp.
- Sign-off: ``lrx_lane_150`` and ``lrx_chip_150`` share ``lrx_*_common.toml`` with the 133 MHz
  configurations, which include no limits, and set the period of their modes and their power workload.
  The chip at 150 MHz counts the lane by ``lrx_lane_150``'s run. CI runs the function checks and the early
  checks of all four.
- SRAM clock feed: the feed leaves the core clock tree at the node that reaches both ends of the column
  soonest and runs in a ``buf_16`` spine along each half, and delay cells ahead of the nearer pairs bring
  every bank to one lead of 0.20 ns at the slow corner on placement estimates. Release 3.0's feed from the
  column's middle gave the end banks 0.11 ns and the middle ones 0.45 ns, and bank 1's read missed at
  150 MHz by 0.063 ns (run 53).
- Crosstalk: every net of the crosstalk check's classes whose global route runs over 150 um takes the
  wide rule at five times the spacing before detailed routing, as the repair stage would give it. The
  first route passes the check (0.288 and 0.275 of the supply), and the repair stage, kept as a guard,
  took one round to 0.250 and 0.252.
- Downsizing after routing is off (``CHIP_DOWNSIZE=0``). At 150 MHz it saved 0.019 mW of the flow's power
  estimate for 676 swaps and 1,335 nets routed again (run 54), and in release 3.0 its swaps of bank 1's
  read buffers cost that read 0.14 ns (run 53). ``CHIP_DOWNSIZE=1`` still runs it.
- The flow's final report is timed in OpenROAD, whose timer sign-off runs, on the flow's own extraction,
  and ``chip-report-against-signoff`` holds it class by class to ``lrx_chip_150``: all 44 classes agree
  within 0.5 ps (runs 54 and 57). The router's timer read five classes 53 to 58 ps pessimistic.
- The clock gate that the scan swap reported with a test enable of its own is the return lane's coarse
  gate, whose test enable synthesis drives from ``scan_en`` through a buffer of its own. The check now
  follows an enable back through buffers and reports none.
- Own checks at both grades: flat timing in functional mode at 7.5 and 6.667 ns with shift and capture at
  40 ns, the netlist latency at both periods, the IR sum of each grade's reports, power by class at both
  grades beside the 133 MHz target, and each bank's SRAM lead in the own clock report.
- Hand-off: the functional constraints of both levels are written per grade
  (``LEVEL_func_133_CORNER.sdc`` and ``LEVEL_func_150_CORNER.sdc``), and the timing views, which came out
  the same at both periods, stay one per corner.
- RTL: none. The plan's levers 1 and 2 closed every class at 150 MHz, so no RTL lever was needed, and no
  stage went between the deskew output and the converter FIFO (design review S2).

What moved against release 3.0 (run 52 against run 57, ``flow/compare_runs.py`` in the record of runs 54
to 56): the core clock's skew rose from 0.300 to 0.427 ns at the slow corner, from a few registers above
the 99th percentile, with the mean down from 2.311 to 2.199 ns, which was not traced further; the lane's
hold at the fast corner fell from +0.083 to +0.074 ns; and the macros' input hold at the fast corner from
+0.217 to +0.132 ns at bank 1's address pin, where the SRAM clock now comes from another tap and the
address registers' clock moved too, which was not traced further. The record of runs 54 to 57 lists
the other figures that got worse, all by less than 0.2 ns, 0.03 mW or 2%, with their causes where they
were traced.

Open items of release 4.0
-------------------------

- The global router drops the wide rule from a net where it meets congestion, with only a warning, so
  some of the nets given the crosstalk spacing before detailed routing are routed without it (28 such
  warnings in the development build). The first route passes the check, and the repair stage stays as a
  guard.
- The SRAM feed's nets detour around the macros after routing (six spine nets route 591 to 768 um for
  spans under 250 um), and the lead is set at the slow corner only; the fast corner's leads (0.07 to
  0.08 ns) follow from it and are read, not set.
- The bank read registers do not all stand at their macros' pins (run 53 measured up to 324 um for bank
  1 in release 3.0), so a read's wire still depends on placement.
- The flow's stage reports after the tree and global routing still time in the router, with its
  pessimism on the forwarded-clock paths; only the final report was moved.
- Release 3.0's open items on quiet ungated registers (lever 4, 3.6 mW), mutant survivors caught only by
  unit benches, the flow's power report against sign-off's, and the hand-off check's cases written against
  release 2.0 stand.

Release 3.0
-----------

Release 3.0 is commit db49cea, a new set of base layers. It builds release 2.1's sample format select
from ``rtl/`` and recovers core power, and keeps the pads and their order, the SRAM column, the regions,
the 30 spare sets, the scan architecture and every limit. One ``make signoff`` of that commit from a clean
checkout with an empty build folder and an empty HOME (run 52) gave the sign-off column below, every own
check passed on it, and ``signoff/pending`` is empty, so release 3.0 is signed off. A first such run of
f6f25b9 (run 51) passed everything but the kit's extra DRC rules on the chip, where the database's
TopMetal2 fill met the kit's fill script's under its 3 um filler spacing (TM2Fil.b), and db49cea leaves
the TopMetal layers to the kit's script; every sign-off figure of the two runs is the same. The release runs, the
kit's extra DRC rules on the chip and on the lane, and ``make handoff`` were run on its build.

=================  ==========================  ==========================
configuration      sign-off, run 52            release run, run 52
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
=================  ==========================  ==========================

The kit's extra DRC rules passed on the chip (``signoff/lrx_chip_extra.toml``, ``--only drc``, lanes as
black boxes) and on the lane (``signoff/lrx_lane_extra.toml``, which reports that density was not
checked). ``make handoff`` ended with HANDOFF CHECK PASS, with no output that drives nothing and no spare
cell taken, and ``make handoff-timing RUN=52`` with HANDOFF TIMING PASS.

Power over ``test=workload`` at the typical corner, sign-off's figures:

======================  ===============  ===============  ==========
group (mW)              run 45 (2.1)     run 52 (3.0)     change
======================  ===============  ===============  ==========
total                   93.52            85.60            -8.5%
pads                    61.24            61.24            -0.01%
less the pads           32.28            24.36            -24.5%
clock network           14.74            7.53             -48.9%
registers               10.11            10.10            -0.1%
logic                   2.54             2.46             -3.1%
macros (lanes, SRAMs)   4.89             4.27             -12.6%
======================  ===============  ===============  ==========

What changed:

- Function: none. The format select is release 2.1's, now in ``rtl/``, without the test_mode gate on its
  select, since the scan stitching puts each chain's output mux at the ``dac_d`` pad after the format mux.
  Release 2.1's testbench is the locked testbench, and it passes unchanged on every change of this
  release. ``lrx_chip-meco`` and the ECO's files stay at release 2.1's commit.
- Coarse clock gates (RTL): one gate above the 128 word gates of each deskew FIFO's storage, enabled by
  the ``input_valid`` register (open in 30.8% of core cycles), and one each on the converter FIFO's and the
  answer queue's storage, enabled by the playout's ``out_valid`` and the accept unit's ``answer_valid``
  registers. Each enable comes straight from a register, and the gate's setup is read at the slow corner
  with its own clock arrival (at least +4.5 ns). Every gate's test enable is ``scan_en``.
- Lane (RTL): each of the elastic FIFO's eight entries has its own clock gate, since synthesis gates no
  enable behind the lane's clock mux. The lane falls from 1,283 to 1,008 cells and its power from 1.158 to
  1.003 mW in its own run.
- Clock tree: the tree builder's inverter pair behind each gate is taken out and one buffer beside the gate
  drives its registers; gates are copied only over 200 um of register span (16 copies, against about 650);
  the builder's own cell sizes stand but for the drivers of long clock, clear, scan enable and test-mode
  nets; the wide rule goes by each net's span. The clock network's power fell from 14.74 to 7.53 mW.
- After routing: a downsizing stage steps cells with setup to spare down a size, each swap kept only with
  every limit met at both corners on a new extraction (design review P2), and a crosstalk repair stage
  routes again, on the wide rule at five times the spacing, every net over 0.28 of the supply. Two-pin
  clear, scan enable and test-mode nets over 300 um are split after global routing.
- The flow's final report extracts the final DEF in OpenROAD with the kit's rules, which gives sign-off's
  extraction, so shift mode is now within 3 ps of sign-off like functional mode (run 47). The flow's power
  report (``chip-power``, ``lane-power``) and the breakdown by net class (``flow/power_breakdown.py``, run
  46) judge a layout on the workload's activity before sign-off, and ``own-power`` holds sign-off's figure
  to the target.
- The die is 1,690 x 2,920 um, 20 um narrower than release 2.0's, since the floorplan generator sizes the
  width for 50% utilization at synthesis and the lanes are smaller. The bond list's positions follow it,
  and the pad order is unchanged.

What moved against release 2.1 (run 45 against run 52; the record of runs 48 to 51 gives the table from
``flow/compare_runs.py`` and the causes): the chip's setup at the slow corner fell from
+0.978 to +0.771 ns on the SRAM read path, whose bank read registers now take their clock through one
buffer behind their gate in place of the inverter pair (not traced further); hold in shift mode at the
fast corner from +0.132 to +0.054 ns on the width crossing's held register into its ref_clk copy, which
shift mode times on core_clk between two trees whose arrivals moved; recovery and removal fell by up to
0.9 and 1.2 ns with the split trunk nets and the resized reset drivers, and stay at +2.03 ns and +0.34 ns
or more; the core clock's mean insertion rose from 2.217 to 2.311 ns, with the coarse gates' level
above the deskew FIFOs, and its pin slew at typical from 56 to 114 ps, with one buffer behind each gate;
sign-off's clock skew figure from 0.748 to 0.850 ns (the own report's register skew is 0.300 ns); chip
mutants caught from 29 to 28 of 30, with the new survivor 25; wire length by 0.65% and static IR drop by
0.003 points. In the lane, the entry gates add a gate to the write side's clock, so its sign-off clock
latency rose from 0.625 to 0.821 ns and its skew from 0.187 to 0.388 ns, hold fell from +0.088 to
+0.083 ns, and the mutants caught from 28 to 27 of 30, with the new survivor 6. Every other figure is
where run 45 put it or better.

Open items of release 3.0
-------------------------

- Lever 4 of the plan (enables on registers that reload the same value) is not built. Its first trial,
  a load enable on the deskew's 56 input register bits, came out of synthesis as a D-input mux with 243
  more cells and no clock power saved, and was taken back. The 785 ungated registers whose output toggles
  in under 10% of cycles still take 3.65 mW (run 52's breakdown), the largest share left.
- The downsizing stage saves under 0.1 mW on the workload and routes about 1,900 nets again. It is kept,
  since its checks pass, but it is no lever of weight, and it leaves registers alone.
- The crosstalk margin is thin: the chip reads 0.297 of the supply at the fast corner after the repair
  stage's three rounds, and which nets pass 0.28 changes with each routing.
- Hold in shift mode at the fast corner is +0.054 ns, the smallest margin of the release.
- Three functional port classes at the slow corner read 54 to 57 ps pessimistic in the flow's final
  report against sign-off, from the router's timer (run 47); shift mode is within 3 ps.
- The scan swap reports one clock gate that keeps a test enable of its own; the placed check finds every
  gate's test enable on the scan enable tree, and the gate was not identified.
- New mutant survivors (chip 25, lane 6) move a write by half a cycle at one clock gate's pin and show at
  no pin of the chip; the return-lane and lane unit benches catch them.
- The flow's power report reads 24.09 mW less the pads against sign-off's 24.36 mW on run 52, and leaves 1,084
  of 119,443 pins without the workload's activity, mostly hold buffers (run 52).
- The hand-off check's cases in ``tests/cases`` are written against release 2.0's netlist.
- The older open items of release 2.1 stand (the second mutant draw, the bench without delays), but for
  the shift-mode report, which release 3.0 closes.

Release 2.1
-----------

Release 2.1 is commit 92da4bd. It adds the sample format select, CONTROL bit 3 (``offset_binary``), for
converters that take offset binary, and builds it into release 2.0's routed chip by a metal-only ECO on
the spare cells: every cell keeps its place, and only the metal layers change. ``rtl/`` and ``tb/`` stay
release 2.0's, and the change is a patch of each in ``eco/``. The lane is release 2.0's. One
``make signoff`` of that commit from a clean checkout with an empty build folder (run 45) rebuilt release
2.0 with a final DEF equal to run 41's, applied the ECO and gave the sign-off column below. Every own
check passed on the ECO chip with the lane, and ``signoff/pending`` is empty, so release 2.1 is signed
off. The release runs, the kit's extra DRC rules on the ECO chip and on the lane, and ``make handoff``
were run on its build.

=================  ==========================  ==========================
configuration      sign-off, run 45            release run, run 45
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)
lrx_chip-meco      SIGNOFF PASS (32 passed)    SIGNOFF PASS (32 passed)
=================  ==========================  ==========================

``lrx_lane`` and ``lrx_chip-meco`` are the released layouts; ``lrx_chip`` is release 2.0's chip, which
the ECO starts from. The kit's extra DRC rules passed on the ECO chip (``signoff/lrx_chip_meco_extra.toml``,
lanes as black boxes) and on the lane (``signoff/lrx_lane_extra.toml``, which reports that density was not
checked). ``make handoff`` ended with HANDOFF CHECK PASS at commit 2db047b, whose changes after 92da4bd
touch only the hand-off's spare-cell file and check and the documents; later commits add the format
select to the bus plan's table of buses and change documents.

What changed:

- Function: CONTROL bit 3 is ``offset_binary``, read and write, reset 0 and cleared by ``rst_n`` alone.
  While it is 1 every sample leaves with bit 15 inverted, and during ``play_reset`` and ``link_reset`` the
  port rests at 0x8000 (0x0000 with the bit at 0). Every CONTROL write loads the bit, so soft resets are
  pulsed by read, modify, write. A change takes effect within four dac_clk edges, each sample whole. The
  interface specification and the specification give the rules (design review M1 to M5).
- The bit crosses into dac_clk through a two-flop synchronizer under the underflow toggle's ``rst_n``-only
  reset, and one mux after bit 15's output register inverts it, its select held off while test_mode is
  high. The testbench patch covers both formats, read-back, writes right after each reset, the rest value
  through every soft reset, a format change inside packets and soft-reset pulses that keep or clear the
  bit; it fails on release 2.0's RTL (run 42).
- The ECO (``eco/metal_eco.tcl``) takes 15 spare cells of sets 0, 1, 4, 5, 11, 21 and 22 and CONTROL bit
  3's own flop, which synthesis had kept with its input tied low. The held and captured data bits behind it
  take set 0's flops on their neighbours' leaves, the crossing runs about 1.9 mm through four spare
  buffers, and the synchronizer takes bit 15's leaf. Four flops join the scan chains beside a flop on
  their own leaf. The two repair inverters that drove nothing are tied to the nearest set and join the
  spare list, with the freed tie cell. Sign-off's [frozen] check keeps base layers, pins, pin order and
  outline: no cell added, removed, moved or resized, 227 nets routed again.
- The ECO stage times its own routed database in both modes at both corners on its extraction and fails
  on a net without parasitics (seen failing without one crossing wire's, ``meco-parasitics-probe``).
- The hand-off is the ECO chip's. Its spare-cell file gives each cell's state and output net, and the
  hand-off check fails on any output that drives nothing unless the cell is a listed spare. The lane's
  timing views are written for each mode and corner on sign-off's parasitics, so the chip's capture-mode
  session no longer invents a hold check on the lane inputs that flat timing lacks (-0.066 ns in release
  2.0's views, +3.316 ns now, as flat timing gives). ``make handoff-timing`` tabulates every view against
  flat timing in the integration notes.
- The chip's final report reads the flow's extraction without the port nets, whose pad pin shapes it had
  counted as 1.5 pF of wire each, and at sign-off's capacitance for each corner. Its functional-mode
  figures are within 50 ps of sign-off's for every path class at both corners (the lane inputs' hold was
  -0.99 ns in release 2.0's report and is +0.408 ns against sign-off's +0.434 ns). Only the report
  changed, and release 2.0's layout is rebuilt exactly.

What moved against release 2.0 (run 41 against runs 44 and 45, whose layouts are equal; the record of
runs 43 to 45 gives the table from ``flow/compare_runs.py`` and the causes): the DAC port's setup fell
from +0.799 to +0.554 ns at the fast corner and from +1.46 to +0.83 ns at the slow one, on the new path
from the synchronizer through the select and the mux, so the chip's worst setup at the slow corner is
now that port; hold in shift mode at the fast corner from +0.1328 to +0.1319 ns, with ref_clk arriving
0.9 ps later; wire length by 0.23%. Power over the workload in both formats is 93.52 mW (93.93 mW over
release 2.0's workload). The core clock tree, crosstalk, internal setup, functional hold, recovery and
removal, data and tree transition, IR drop, utilization, latency and throughput are where run 41 put them
or better.

Open items of release 2.1
-------------------------

- The DAC port's setup margin is 0.24 ns smaller than release 2.0's at the fast corner, the price of the
  mux on bit 15's path.
- The testbench no longer checks the test_mode gate at the pins, since on the final netlist test_mode puts
  the scan chains on dac_d (run 44's gate simulation); the scan shift simulation stands for it.
- A second mutant draw (``--seed 1``) misses the mutant bar on release 2.0's logic, as on release 2.0.
- The flow's final report in shift mode differs from sign-off by up to 160 ps on paths with 2 ns or more
  of slack, from the flow's wire resistance.
- The other open items of release 2.0 stand, but for the two repair inverters, the capture-mode view and
  the flow's pad nets, which release 2.1 closes.

Release 2.0
-----------

Release 2.0 is commit ef4a6ec. It is one full build of both levels from ``rtl/``, with the reset, pad and
clock trees, the clock wiring rules and the spare cells built into the flow, and no ECO stage. One
``make signoff`` of that commit from a clean checkout with an empty build folder (run 41, 29.9 minutes)
gave the sign-off column below, and every own check passed on it, crosstalk included. ``signoff/pending``
is empty, so release 2.0 is signed off. The release runs, the kit's extra DRC rules and ``make handoff``
were run on its build.

=================  ==========================  ==========================
configuration      sign-off, run 41            release run, run 41
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
=================  ==========================  ==========================

The kit's extra DRC rules on the chip (``signoff/lrx_chip_extra.toml``, ``--only drc``) passed, with the
lanes as black boxes.
``make handoff`` ended with HANDOFF CHECK PASS at commit ceef49c, with the spare-cell file and both
levels' scan chains; that commit only changes how the hand-off check counts an output that drives nothing.

The core clock's mean insertion is 2.217 ns at the slow corner with 0.221 ns of skew, within the plan.
Run 38, of the flow before the tree builder's buffer distance and the chip's 150 um trunk stages, signed
off both levels too, but left 7 chip nets over the crosstalk bound at the fast corner.

What changed:

- RTL: the underflow toggle flips from a registered underflow under the converter domain's reset (commit
  8815b5f), so a soft reset inside a packet can no longer add a count when a dac_clk edge falls between
  the clears (design review D17). ``make -C tests/unit/underflow soft_reset`` failed 228 of 26,670 cases
  on the old RTL and passes all of them; ``make unit`` and CI run it. Mutants (chip 29 of 30 and 18 of 20,
  lane 28 of 30 and 20 of 20) and coverage (lines 99.19%, branches 98.27%) are as before.
- ``rtl/`` is what the layout is built from. eco/, the release RTL recovery and the ECO sign-off
  configurations left HEAD; releases 1.0 to 1.3 build at their own commits.
- Floorplan: regions come from a balanced Kernighan-Lin min-cut of the unit-level netlist
  (``flow/floorplan.py partition``). On this netlist it moves no unit and cuts 1,141 bits, as the
  data-flow table does, and both gave the same global-placed and globally routed databases.
- Thirty sets of spare cells (480 cells, 9,689 um2) are placed after global placement with their inputs
  tied low; the hand-off ships ``lrx_chip_spare_cells.txt`` and ``make handoff-check`` reads it against
  the netlist.
- Clock trees: trunk nets, the SRAM clock feed and the nets above the leaves carry twice the width and
  three times the spacing of their layer on Metal4 and Metal5 from the start; the SRAM feed is a chain of
  ``sg13g2_buf_16`` in stages of at most 250 um; clock buffers are grown by the span of their nets.
- Resets, scan enable and test mode: the flow builds the domain reset trees, the ``rst_n``,
  ``scan_en`` and ``test_mode`` pad trees and the lanes' reset-request trunks, with leaves within 150 um,
  trunk buffers every 150 um at the chip (250 um in the lane) and repeater chains to far sink groups, under
  the same wire rule. The tree builder puts a buffer at least every 500 um on its own upper nets. The
  crosstalk check passes at both levels and corners (chip worst 0.276 of the supply at the fast corner).
  The new own check ``tree-slew`` holds the scan enable and test-mode trees to the 0.75 ns data
  transition limit (worst 0.198 ns).
- The flow's stage reports after global route read the global router's parasitics, and after detailed
  route the extracted ones. ``make signoff`` ends with ``make -f flow/flow.mk release-checks``.
- ``runs/signoff.csv`` was renewed from runs 37, 39 and 40 (commits ab0adf4, 21a6131 and ef4a6ec).

What moved against release 1.3 (run 34 against run 41; the record of runs 36 to 41 gives the whole table,
made by ``flow/compare_runs.py``, and the causes): the core clock's mean insertion fell from 2.420 to
2.217 ns and its skew from 0.312 to 0.221 ns, the clock slew from 89 to 58 ps, the DAC port's setup at
the fast corner rose by 25 ps, the crosstalk glitch fell from 0.293 to 0.276 of the supply, and the
removals in shift mode rose. Worse are setup inside the chip at the slow corner (+1.502 to +0.977 ns, on
the SRAM read path, now that the SRAMs are clocked 0.12 to 0.40 ns ahead of the registers instead of
about 1 ns), the worst recovery (+4.130 to +2.935 ns, the deeper reset trees), removal in functional mode
(+0.289 to +0.216 ns at the fast corner, the soft reset into the link reset synchronizer), hold (+0.146
to +0.133 ns at the fast corner, on paths that sign-off's extraction reads about 0.03 ns shorter than
the flow does), power (91.26 to 93.93 mW, 2.60 mW of it in the larger clock tree), cell area (776,598 to
828,789 um2: spare cells, the trees and the clock buffers), the worst data transition (0.572 to 0.621 ns,
still under 0.75 ns) and the summed IR drop on VSS (0.095% to 0.116%).

Open items of release 2.0
-------------------------

- Hold at the fast corner is +0.133 ns against release 1.3's +0.146 ns. A larger hold margin in the flow
  reached +0.125 ns on run 37's flow for 3,000 more hold buffers and was not kept.
- Two inverters of the timing repair (``rebuffer8773`` and ``rebuffer8834``) drive nothing. The flow
  leaves them, and the hand-off check names them.
- The chip's hand-off views give -0.066 ns of hold in capture mode at the slow corner on ``lane0_d[0]``
  into the lane's view, where flat timing of both netlists gives at least +0.308 ns; the views are the
  more pessimistic there, and the tester's 0.5 ns hold window on the lane inputs sets it.
- Setup inside the chip at the slow corner is +0.977 ns, 0.525 ns less than release 1.3's, because the
  SRAMs lead the registers by less; the SRAM feed's lead was not tuned.
- Chip mutants 25, 103 and 108 count as survivors in sign-off's mutant check, which runs only the chip
  testbench; unit benches kill them. Lane mutant 8 cannot be killed by a test that follows the interface
  specification, and lane mutant 20 is killed only by the lane unit bench.
- The crosstalk check leaves out crosstalk delay, couplings between the chip and a lane, skewed corners,
  mismatch in the bound, and the SRAM and pad input stages.
- The flow's final timing report reads the pad nets about eight times slower than sign-off's extraction,
  so its worst hold at the slow corner is -0.99 ns on the lanes' input paths, where sign-off gives at
  least +0.43 ns; sign-off's figures are the ones quoted.
- The other open items of release 1.2 below stand, but for the crosstalk trunks, the UNDERFLOWS count
  and the core clock's insertion.

Release 1.3
-----------

Release 1.3 is commit c2ebb64. It is release 1.2 with one RTL fix, put into the routed chip by a
functional ECO, and repeaters on the trunks that release 1.2 left over the crosstalk bound. The lane is
release 1.2's. One ``make signoff`` from a clean checkout with an empty build folder (run 34) rebuilt
releases 1.1 and 1.2 exactly, applied the ECO and gave the sign-off column below. The release runs and
``make handoff`` were run on its build. Run 33, of the commit before, also passed, but its synchronizer's
last stage lay one row outside the control band (run 32's record).

=================  ==========================  ==========================
configuration      sign-off, run 34            release run, run 34
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)
lrx_lane-eco       SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
lrx_chip-feco      SIGNOFF PASS (32 passed)    SIGNOFF PASS (32 passed)
=================  ==========================  ==========================

``lrx_lane-eco`` and ``lrx_chip-feco`` are the released layouts. Every own check passes on them but the
core clock's mean insertion, 2.420 ns at the slow corner against the planned 2.4 ns, which stays in
``signoff/pending``, so release 1.3 is not signed off. The chip layouts of releases 1.1 and 1.2 no longer
match the RTL and are signed off at their own commits (runs 28 and 31).

What changed:

- The underflow toggle has a reset synchronizer of its own in the converter domain, fed by ``rst_n``
  alone (commit c802a30), so a play_reset or link_reset no longer adds a count to UNDERFLOWS (design
  review D16). ``make -C tests/unit/underflow dac_reset`` runs in ``make unit`` and passes 8 of 8.
- ``rtl/`` holds the fix. Every layout is still built from release 1.1's RTL, recovered by taking
  ``eco/underflow_clear.patch`` out of a copy of ``rtl/`` and checked against the release's hashes.
- The functional ECO (``eco/feco.mk``) adds the synchronizer's two flops, its mux and tie cell, and four
  buffers to release 1.2's routed chip, in filler sites with every other cell held, and stitches the flops
  into scan chain 6 (now 528 flops). Sign-off proves the patched netlist against the fixed RTL's synthesis
  (``lrx_chip-feco``, with a [frozen] table on release 1.2's chip).
- Eight repeaters at the middle of the routed wire of six trunks bring every chip net under the crosstalk
  bound (worst 0.293 of the supply, 0.375 in release 1.2), so the crosstalk item leaves the pending list.
- Metal fill is redone only in windows round the change; release 1.2's fill stays elsewhere.
- The hand-off carries each level's scan chain description, which ``make handoff-check`` reads against
  the netlist.
- The specification places spare cells at the next full build, so that a fix of this size can be made in
  the metal layers alone.

What moved against release 1.2 (run 31 against run 34): hold in functional mode rose to +0.156 ns, the
dac_clk skew fell from 0.096 to 0.047 ns and the summed IR drop on VDD from 0.122% to 0.113%. Worse are
the worst recovery (+4.206 to +4.130 ns, the repeaters' extra stage on the link reset), internal setup at
the slow corner by 15 ps, shift-mode removal by 119 ps (now the new synchronizer's clear from ``rst_n``),
shift-mode hold at the fast corner by 0.3 ps (still +0.146 ns), dac_clk's mean insertion by 3 ps and
core_clk's by 1 ps, the worst clock slew at the typical corner (55 to 89 ps, at the new first stage),
power by 0.06 mW and cell area by 710 um2. Run 32's record gives the table and the causes.

Releases 1.1 and 1.2 stay buildable. A clean clone checked out at commit 60e93b1 or dd01452, placed beside
the lock, gives that release with ``make signoff`` and ``make handoff``, as runs 28 and 31 did. Release
1.3's ``make signoff`` also rebuilds both releases' databases before its ECO.

Open items of release 1.3
-------------------------

- The core clock's mean insertion is 2.420 ns at the slow corner, against the planned 2.4 ns.
- A soft reset of the converter domain asserted inside a packet, within the short time between the
  clears of the packet flag and the converter FIFO and a dac_clk edge, can still flip the toggle once. No
  bench sweeps that case.
- Chip mutants 25, 103 and 108 still count as survivors in sign-off's mutant check, which runs only the
  chip testbench; unit benches kill them. Lane mutant 8 cannot be killed by a test that follows the
  interface specification, and lane mutant 20 is killed only by the lane unit bench.
- The GDS-level Activ, GatPoly and metal fill run over the whole die, as in release 1.2; they were not
  compared with release 1.2's.
- The other items of release 1.2 below stand, but for the crosstalk trunks and the UNDERFLOWS count.

Release 1.2
-----------

Release 1.2 is commit dd01452. It is release 1.1 with a crosstalk ECO on both levels' routed databases,
a crosstalk check, and tests for the mutants that release 1.1 left to reasoning. Release 1.1's RTL,
constraints and flow are unchanged, so ``make signoff`` rebuilds release 1.1's databases exactly and then
applies the ECO (``eco/``). One ``make signoff`` from a clean checkout with an empty build folder (run 31)
gave the sign-off column below. Run 30, the same command in another clean clone, gave the same DEF files
of all four layouts, and the release runs and ``make handoff`` (HANDOFF CHECK PASS) were run on its build.

=================  ==========================  ==========================
configuration      sign-off, run 31            release run, run 30
=================  ==========================  ==========================
lrx_lane           SIGNOFF PASS (28 passed)
lrx_chip           SIGNOFF PASS (31 passed)
lrx_lane-eco       SIGNOFF PASS (30 passed)    SIGNOFF PASS (30 passed)
lrx_chip-eco       SIGNOFF PASS (32 passed)    SIGNOFF PASS (32 passed)
=================  ==========================  ==========================

``lrx_lane`` and ``lrx_chip`` are release 1.1's layouts, and ``lrx_lane-eco`` and ``lrx_chip-eco`` the
released ones. The project's own checks pass on the released layouts but for the crosstalk check, and
the core clock's mean insertion is 0.019 ns over its plan. Both stand in ``signoff/pending``, so release
1.2 is not signed off.

What changed:

- The crosstalk check (``make -f eco/eco.mk crosstalk``) estimates the peak glitch on every net ahead
  of a clear, a clock pin, the scan enable and the test-mode select, with the bound of 0.3 of the supply
  derived from the receiving cells by ngspice (specification, "Crosstalk bound"). On release 1.1 it
  found 435 chip nets over the bound at the slow corner (worst 0.725) and one lane net (0.328).
- The ECO rebuilds the chip's ``rst_n``, ``scan_en`` and ``test_mode`` pads' repair chains (2,186
  cells) as clustered trees, then in rounds sizes the drivers of nets over 0.2, spaces their wires and
  routes them again, and ends with a hold repair at the fast corner. Chip nets over the bound fell to 2
  at the slow corner and 5 at the fast (worst 0.375), and the lane's to none (0.170).
- Chip mutant 24 is killed by ``test=resets`` (a 5-sample packet before the capture-mode ``rst_n``),
  so the chip scores 29 of 30 and 18 of 20. Chip mutants 25, 103 and 108 and lane mutant 20 are killed
  by new unit benches, which sign-off's mutant check does not run. Lane mutant 8 equals the original lane
  fed an inverted lane clock, which the interface allows.
- A unit bench of the underflow crossing shows every underflow counted at converter clocks up to 90
  MHz, which replaces release 1.1's note that consecutive ones could be missed.

What moved against release 1.1 (run 28 against run 31): setup improved at every corner and hold rose to +0.146 ns.
Worse are the worst recovery (+4.321 to +4.206 ns, the link reset's widest second-level net with the
wide rule), the core clock's mean insertion (2.380 to 2.419 ns), clock power (11.89 to 12.10 mW), cell
area (+0.9%) and the summed IR drop on VDD (0.113% to 0.122%). Run 29's record gives the table and the
causes.

Release 1.1 stays buildable. A clean clone checked out at commit 60e93b1, placed beside the lock, gives
release 1.1 with ``make signoff`` and ``make handoff``, as run 28 did. Release 1.2's ``make signoff``
also rebuilds and signs off release 1.1's databases before the ECO.

Open items of release 1.2
-------------------------

- Five chip nets stay over the crosstalk bound at the fast corner (worst 0.375 of the supply), all of
  them trunks of 1 mm or more behind a ``sg13g2_buf_16``, coupled mostly to crossing wires. On sign-off's
  extraction, which grounds small couplings, the worst is 0.145.
- The core clock's mean insertion is 2.419 ns at the slow corner, against the planned 2.4 ns.
- A reset of the DAC domain alone adds one count to UNDERFLOWS when the underflow toggle is 1
  (``make -C tests/unit/underflow dac_reset`` fails). No sample, frame or answer is affected. The fix
  (the toggle cleared by ``rst_n`` alone) needs a release that reopens the RTL.
- Chip mutants 25, 103 and 108 still count as survivors in sign-off's mutant check, which runs only the
  chip testbench; unit benches kill them. Lane mutant 8 cannot be killed by a test that follows the
  interface specification, and lane mutant 20 is killed only by the lane unit bench.
- The bank conflict that the latency budget allows for (edge 10) does not arise on the latency path in
  this RTL, so no test exercises it.
- An SPI frame whose first clock edge coincides with the release of ``rst_n`` can go metastable; the
  interface requires the first edge after ``rst_n`` has risen.
- The region assignment comes from the data-flow table; the plan's balanced min-cut was not implemented.
- The die abstract carries no antenna figures and no passivation opening.
- The scan enable tree is not held to the data transition limit, and the dac_clk, ref_clk and spi_sclk
  data paths carry no limit, since they end on pads that drive the board.
- The flow's own stage timing reports are timed without wire parasitics. Sign-off's figures are the
  ones quoted.
- The kit's extra DRC rules pass on the chip after the ECO with the lane taken as a black box
  (``signoff/lrx_chip_eco_extra.toml``, run 31's layout); the lane was not checked flat inside it again.
- The crosstalk check leaves out crosstalk delay on data nets, couplings between the chip's wires and
  the lanes' (each level is extracted alone), the skewed model corners and mismatch in the bound, and
  the SRAM's and pads' input stages, which are held to a register clock's bound without simulation.

Release 1.1
-----------

Release 1.1 is commit 60e93b1. It is release 1.0 with a new core clock tree, planned reset trees, a
transition limit on data nets and one more test. The RTL and the pinout are unchanged. Both levels were
rebuilt from a clean checkout with an empty build folder by one ``make signoff`` (run 28), and both give
SIGNOFF PASS there, with every project check passing. The release runs and ``make handoff`` (HANDOFF
CHECK PASS) were run on the same build.

==========  ==========================  ==========================
level       sign-off, run 28            release run
==========  ==========================  ==========================
lrx_lane    SIGNOFF PASS (28 passed)    SIGNOFF PASS (28 passed)
lrx_chip    SIGNOFF PASS (31 passed)    SIGNOFF PASS (31 passed)
==========  ==========================  ==========================

What changed:

- The regions are open to the tree builder while the core_clk tree is built and placed, so the
  inverters behind the clock gates stand at their gates (run 23). The skew at the slow corner fell from
  1.56 to 0.33 ns and the lanes' core registers now come within 0.08 ns of the top's.
- Every synchronized reset is rebuilt after global placement as a tree of clusters in the regions
  (run 24). The link reset's recovery at the slow corner went from +1.22 to +4.32 ns, and its chain of
  41 buffers became 8 levels.
- Data paths of the core and lane clocks are held to a transition of 0.75 ns (run 25). The worst data
  slew fell from 1.67 to 0.58 ns at the chip.
- ``test=resets`` pulses ``rst_n`` in capture mode with core_clk stopped, which kills chip mutant 22
  and lane mutant 96. The chip scores 28 of 30 and 18 of 20, the lane 28 of 30 and 20 of 20.
- ``signoff/lrx_chip_extra.toml`` runs the kit's extra DRC rules on the chip (runs 26 and 27).

What moved: the worst chip setup is now the DAC port window at the fast corner (+0.767 against +0.800
ns), clock power rose from 11.67 to 11.89 mW, and cell area by 0.6%. Run 27's record gives the causes
and the full table against release 1.0.

Release 1.0 stays buildable. A clean clone checked out at commit 6b40349, placed beside the lock, gives
release 1.0 with ``make signoff`` and ``make handoff``, as run 22 did.

Open items of release 1.1
-------------------------

- Chip mutants 24, 25, 103 and 108 and lane mutants 8 and 20 survive. Each was reasoned through the RTL
  in the verification plan, and none was proved equivalent.
- When sign-off finds the lane's own report, it takes the lane as a black box, and the chip's extra DRC
  rules then give 123 minimum metal area markers inside the lane footprints, which it does not count.
  Checked flat, the same layout gives none (run 28).
- The bank conflict that the latency budget allows for (edge 10) does not arise on the latency path in
  this RTL, so no test exercises it.
- An SPI frame whose first clock edge coincides with the release of ``rst_n`` can go metastable; the
  interface requires the first edge after ``rst_n`` has risen.
- The underflow toggle can miss consecutive underflows under metastability; isolated ones are counted.
- The region assignment comes from the data-flow table; the plan's balanced min-cut was not implemented.
- The die abstract carries no antenna figures and no passivation opening.
- The router's estimate says that neighbours could flip one level of the play reset tree (0.63 of the
  supply); the couplings were not extracted. The scan enable tree is not held to the data transition
  limit, and the dac_clk, ref_clk and spi_sclk data paths carry no limit, since they end on pads that
  drive the board.
- The flow's own stage timing reports are timed without wire parasitics. Sign-off's figures are the
  ones quoted.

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

Open items of release 1.0
-------------------------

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
