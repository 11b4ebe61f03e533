Run 46: where run 45's power goes
=================================

Release 3.0 must bring the chip's power less the pads from 32.28 mW (run 45, sign-off of lrx_chip-meco
over ``test=workload`` at the typical corner) down to 27.4 mW or less. Before any lever is built, run 46
splits run 45's power by net class, gives each lane instance its power on the chip workload's activity,
and checks how close the flow's own power report comes to sign-off's, so that a layout can be judged at
placement or after the clock tree. Nothing in the design changed. The scripts are
``flow/power_breakdown.py`` (classes) and the flow's ``chip-power`` and ``lane-power`` targets
(``flow/workload_activity.py``, ``flow/power_report.tcl``).

How the classes are drawn
-------------------------

The breakdown reads a per-instance power table (sign-off's ``power/instances.tsv``, or the flow's in the
same columns) and the flat routed netlist, and finds the clock network as the backward cone of every
register, gate, SRAM and lane clock pin through buffers, inverters and clock muxes. The forwarded clocks'
drivers count with the trunk. A net's switching power belongs to the cell that drives it, as in the
table, so a register's Q net is in its register class and a gate's gated net in the gated branches,
while the gate's internal power (spent on every clock edge, open or not) makes the gate clock pin class.
Sign-off counts each lane with its own run's 1.158 mW, four times, and the breakdown does the same. Each
class's activity is the mean number of toggles per core_clk cycle on the pins it names, from the
workload's activity file. The script fails on a missing file, an unparsed line, a cell it cannot place,
an instance on one side only, and totals, pads or macros that differ from the report's. On a copy of run
45's table cut inside a line it stopped at line 64,403 (unparsed line), on a copy cut after 60,000 lines
it found 37,660 netlist instances missing, and on a SAIF cut after 2 MB it stopped at the last net line.

Run 45 by class
---------------

Sign-off's table and activity file of lrx_chip-meco::

    python3 flow/power_breakdown.py --instances SIGNOFF/lrx_chip-meco/power/instances.tsv \
      --netlist SIGNOFF/lrx_chip-meco/layout/final.v --lane-report SIGNOFF/lrx_lane/report.json \
      --report SIGNOFF/lrx_chip-meco/report.json --activity-tcl SIGNOFF/lrx_chip-meco/activity/activity.tcl

================================  ======  ========  =========  =======  =========  ================
class                             cells   internal  switching  total    of core    toggles a cycle
================================  ======  ========  =========  =======  =========  ================
clock trunk and distribution      603     5.138     5.026      10.164   31.5%      1.728 (outputs)
clock gates, clock pins           1,546   3.582     0          3.582    11.1%      2.000 (CLK)
gated branches                    2,901   0.136     0.410      0.546    1.7%       0.065 (outputs)
SRAM clock feed                   17      0.272     0.176      0.448    1.4%       2.000 (outputs)
ungated registers                 1,002   4.673     0.133      4.806    14.9%      1.617 (CLK)
gated registers                   6,302   5.121     0.180      5.305    16.4%      0.068 (CLK)
logic                             24,991  0.686     1.850      2.541    7.9%       0.039 (outputs)
SRAMs                             8       0.255     0.005      0.261    0.8%       2.000 (A_CLK)
lanes (4 x 1.158, lane's run)     4                            4.631    14.3%
pads                              188     7.360     53.880     61.239
total less pads                                                32.284   100%
================================  ======  ========  =========  =======  =========  ================

Power is in mW, and leakage (0.013 mW in all) is in the totals. The classes add up to sign-off's
93.524 mW, its pads and its macros. The four clock classes make 14.74 mW, sign-off's clock network
figure. The clock runs every cycle up to the gates: the trunk and the gates' clock pins take 13.75 mW,
while everything behind the gates (gated branches and gated registers) takes 5.85 mW at 0.068 toggles a
cycle.

By unit (registers and gates by name, clock cells where every clock pin below them lies in one unit):

==============  =====  ======  =====  =========  =====  ========  ==========  ============
unit            gates  copies  open   gate pins  trunk  branches  gated reg.  ungated reg.
==============  =====  ======  =====  =========  =====  ========  ==========  ============
u_path          451    218     0.067  1.211      2.735  0.297     2.079       1.538
u_deskew FIFOs  903    367     0.018  1.957      2.093  0.166     2.841       0.108
u_deskew rest   48     13      0.131  0.127      0.659  0.082     0.382       2.221
u_return        80     14      0.000  0.160      0.437  0.000     0.002       0.404
u_control       64     23      0.000  0.128      0.298  0.000     0.001       0.526
==============  =====  ======  =====  =========  =====  ========  ==========  ============

"Copies" are the gates that the 60 um split added (their names end in ``_copy``), "open" the mean share
of cycles in which a gate passes the clock. The trunk cells that feed more than one unit (3.75 mW) are
in no row, nor are the top level's and the pad ring's own clock cells (0.19 mW). The deskew takes
11.17 mW, 34.6% of the core, counting its registers, its gates and every clock cell whose clock pins all
lie under ``u_deskew``. Its four FIFOs alone take 7.16 mW (22.2%). In sign-off's activity each FIFO's
write pointer bit 0 toggles 0.308 times a cycle, so each lane writes its FIFO in 30.8% of the core
cycles, below the 38% that the lane rate allows.

The trunk by cell, in mW:

=======  =====  ========  =========
cell     cells  internal  switching
=======  =====  ========  =========
buf_16   140    2.709     2.012
buf_8    132    1.309     1.396
buf_4    189    0.911     1.090
inv_16   40     0.137     0.384
=======  =====  ========  =========

Of the 1,002 ungated registers, 838 have a Q that toggles in under 10% of the cycles, with 3.674 mW
(u_deskew 289 registers and 1.637 mW, u_path 210 and 1.084, u_control 131 and 0.526, u_return 138 and
0.358).

The lanes on the chip workload
------------------------------

``make -f flow/flow.mk lane-power POWER_OPENROAD=1`` runs the lane's routed database and extraction
with the activity of each lane instance in the chip's workload:

=======  ==========  =====================  ======================
lane     bytes       chip workload (mW)     lane's own run (mW)
=======  ==========  =====================  ======================
u_lane0  high        1.162                  1.158
u_lane1  low         1.183                  1.158
u_lane2  high        1.159                  1.158
u_lane3  low         1.184                  1.158
=======  ==========  =====================  ======================

The low-byte lanes take 0.02 mW more, in logic (0.186 against 0.173 mW) and register data. Together the
four take 4.688 mW, 0.057 mW over sign-off's count, so a lane lever judged on the lane's own run is
judged on a figure within 2.3% of each instance's. The router's own power engine reads the four at 0.905
to 0.930 mW (see below).

The flow's report against sign-off
----------------------------------

``make -f flow/flow.mk chip-power`` on run 45's ECO chip (``POWER_STAGE=6_final`` with
``POWER_CHIP_RESULTS``, ``POWER_LANE_RESULTS``, ``POWER_LANE_VIEWS`` and ``POWER_LANE_REPORT`` naming
run 45's build) ran the workload on the netlist of the chip's final database with the routed lane's
netlist, wrote the SAIF of every net, and read the flow's final extraction without its port nets. The
configuration sets no ``[power]`` window, so sign-off's power check and the flow both take the whole
workload run: 1,338,750 ns in sign-off's simulation and 1,340,483 ns in the flow's, which starts from
zero instead of a random state. The activity agrees: read through sign-off's table, the flow's SAIF
gives the gated registers 0.0681 toggles a cycle against 0.0680 in sign-off's activity, the gated
branches 0.0651 against 0.0650 and the logic 0.0369 against 0.0391.

================================  ========  ===============  ===============  =================
class (mW)                        sign-off  flow, router     flow, OpenROAD   4_cts, OpenROAD
================================  ========  ===============  ===============  =================
clock trunk and distribution      10.164    10.910           10.911           10.838
clock gates, clock pins           3.582     3.449            3.583            3.588
gated branches                    0.546     0.567            0.567            0.573
SRAM clock feed                   0.448     0.496            0.496            0.412
ungated registers                 4.806     2.866            4.731            4.730
gated registers                   5.305     3.020            5.275            5.266
logic                             2.541     2.530            2.508            2.473
SRAMs and lanes                   4.892     4.925            4.886            4.886
total less pads                   32.284    28.763 (-10.9%)  32.957 (+2.1%)   32.767 (+1.5%)
pads                              61.239    61.208           61.208           61.180
================================  ========  ===============  ===============  =================

Read by the router's own power engine, the registers come out at about half of sign-off's. One
``sg13g2_sdfrbpq_1`` with its clock at 133 MHz and quiet data, set up alike in both programs, gives
2.97 uW there and 5.90 uW in OpenROAD, whose engine sign-off uses. The same script in OpenROAD on the
database's DEF (``POWER_OPENROAD=1``) reads the registers within 2% of sign-off, and the total 0.67 mW
(2.1%) high, mostly in the trunk (+0.75 mW), since the flow's extraction rules are nominal while
sign-off extracts its own typical corner. The flow's first reading also put the pads 8.5 mW high: its
extraction counts the pad cells' pin shapes as wire on the port nets, so the report now drops those
nets as the final timing report does. After the clock tree (release 2.0's database of run 45 with the
placement's estimate) the OpenROAD reading is 32.77 mW, 1.5% over sign-off's figure of the finished ECO
chip. So a layout is judged with ``POWER_OPENROAD=1``, or by its change against the router's reading of
run 45 (28.76 mW).

Levers
------

Each estimate below comes from the tables above, at sign-off's figures, and is an upper bound unless
it says otherwise. On the workload a quiet ungated register costs 4.4 uW (3.674 mW over 838), a gate's
clock pin 2.32 uW (3.582 mW over 1,546 gates), and a gated register 0.84 uW.

.. list-table::
   :header-rows: 1

   * - lever
     - change
     - estimate
     - basis
   * - 1
     - coarse gate above the word gates of each deskew FIFO's write side, and of the groups that stay idle
     - 3.7 mW
     - the trunk below one lane's FIFO alone (1.853 of the FIFOs' 2.093 mW) and the FIFO gate pins
       (1.957), idle 69.2% of the cycles (2.64), and the trunk and gate pins of u_return and u_control,
       open 0.000 (1.02)
   * - 4
     - enables on ungated registers that reload the same value
     - 1.5 mW (2.9 at most)
     - 838 quiet registers with 3.674 mW, each left with 0.44 uW and a share of a gate
   * - 5
     - levers 1 and 4 inside lrx_lane
     - 1.4 mW
     - 203 quiet registers a lane with 0.451 mW (elastic FIFO 0.276), four lanes
   * - 2
     - inverter pair after each gate, and the 60 um split copies
     - 1.3 mW (2.0 without lever 1)
     - 635 copies at 2.32 uW less what lever 1 already stops, the pairs at most 0.5
   * - 3
     - tree buffers sized to the transition target, wide and spaced rule only where needed
     - 1.0 mW (2.0 at most)
     - the internal power of the trunk's buf_16 and buf_8 (4.018 mW) halved on half of them
   * - 6
     - post-route downsizing
     - 0.5 mW
     - 392 sdfrbpq_2 at the sdfrbpq_1's 1.34 uW (0.31), logic internal power 0.686

Lever 1 comes first because its figure rests on measured duty and on the largest share: the FIFOs'
trunk and gate pins run every cycle while each FIFO is written in 30.8% of them, and the gates of
u_return and u_control were never open at three decimals. The 0.24 mW of trunk that feeds the FIFOs of
more than one lane is left running, since a gate there would need the lanes' strobes together. u_path
holds 3.95 mW more of trunk and gate pins, with its gates open 6.7% of the cycles on average, but its
groups' shared duty is not known from the table (the buffer is written in about a third of the cycles
at 90 MSPS), so none of it is counted.

Lever 4 comes next. The quiet ungated registers hold 3.67 mW, and each keeps about a fifth of its power
once gated. We count half of the 2.9 mW, since reset synchronizers and crossing synchronizers must keep
their clock and not every register has an enable to hand. The registers were not sorted one by one.

Lever 5 is the same case inside the lane: two fifths of the lane's 1.158 mW are quiet ungated registers,
mostly the elastic FIFO, and sign-off counts the lane's own run four times, so a saving of 0.35 mW a
lane counts 1.4 mW.

Lever 2 is smaller than levers 4 and 5. The gated clocks toggle 0.065 times a cycle, so the inverter
pairs behind the gates cost 0.55 mW in all with the gates' own gated nets. The copies cost their clock
pins (1.47 mW), and lever 1 already stops 69% of the FIFO copies' share, which leaves about 0.8 mW
plus the pairs.

Lever 3 rests on an assumption. The trunk's buf_16 and buf_8 take 4.02 mW of internal power, and one
step down halves that for each cell whose transition allows it. We assume half of them do. The wide
and spaced rule's share of the trunk's 5.03 mW of switching was not measured.

Lever 6 comes last: logic is 7.9% of the core, and clock cells, port registers and the crosstalk
check's drivers stay out of it.

Levers 1 and 4 together give about 5.2 mW against the 4.9 mW that the target needs (32.28 to 27.4 mW),
and levers 2, 3 and 5 are the margin.

What was not run or is open
---------------------------

- ``chip-power POWER_STAGE=4_cts`` was run only on release 2.0's database, the last one of run 45 with
  a tree, and failed as it must: the locked testbench checks the format select that release 2.0 lacks
  (workload: 9 of 191,043 checks failed). The figures in the table's last column come from the same
  scripts run by hand on that run's SAIF. The placed stage (``3_place``) was not run, and it holds no
  clock tree, so its clock classes do not compare with a routed chip's.
- The router's power engine reads registers at half of sign-off's. ``chip-power`` runs the report in
  the router, as the flow's other reports do, so its total reads about 11% low unless
  ``POWER_OPENROAD=1`` is given.
- In OpenROAD's reading of the DEF, 996 of 126,473 pins (0.8%) kept no activity, even when set one by
  one: the SRAMs' read data pins and the bank read registers behind them, the lanes' outputs, and the
  hold buffers and repeaters on those nets. The cause was not found. The router's reading annotates
  every pin but the 12 supply pads' bond pins.
- The lever estimates are upper bounds from the table. None is built or measured. Lever 3's wire rule
  and u_path's share of lever 1 are not estimated.
- runs.csv has no row for run 46, since it reached no stage and has no timing or area.
