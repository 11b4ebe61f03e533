Own checks beside sign-off
==========================

Sign-off judges each level on its own. It times the chip against the lane's timing view, so it never
sees a path inside a lane from the chip's pads, and it does not add up the levels' IR drops. We cover
those gaps, and the targets that sign-off does not measure, with six short checks of our own. They
run with ``make own-checks`` after both levels have been signed off, and each one can also run
alone. Every check fails when it cannot run: a missing file, a tool that crashes or times out, and a
report line that it cannot read all end in a non-zero exit, never in a pass.

The checks read the routed data that sign-off leaves in ``build/signoff/LEVEL``: the final netlist
``layout/final.v`` and the extracted parasitics ``parasitics/CORNER.spef``. Until routed data exists,
``make own-checks OWN_DATA=placed`` reads the placed databases of both levels instead, with
parasitics estimated from placement and ideal clocks. Results go to ``build/own_checks``, one folder
a check, each with a ``summary.txt``.

Checks
------

================  ==============================  ============================================================
target            script                          what it checks
================  ==============================  ============================================================
own-flat-timing   flow/flat_timing.py, .tcl       setup and hold of the chip read flat with its four lanes,
                                                  in functional mode at both grades' periods and in shift
                                                  and capture at 40 ns, at the slow and fast corners; fails
                                                  on a negative slack
own-reset-x       tests/netlist/\*_reset_tb.sv    four-state simulation of each level's netlist: no output
                                                  unknown after the minimum reset
own-latency       flow/netlist_latency.py         the chip testbench's workload on the chip's netlist; fails
                                                  when the shortest packet, the longest packet or the bank
                                                  conflict candidates exceed 12 core cycles
own-port-clocks   flow/port_clocks.py, .tcl       clock insertion delay and skew at the registers on each
                                                  level's port paths, per clock and corner
own-clock-tree    flow/clock_report.py, .tcl      every clock's tree from its pad to all register clock
                                                  pins: insertion delay, skew, levels and buffers, per
                                                  clock and corner; routed data only
own-ir-sum        flow/ir_drop_sum.py             the levels' static IR drops added per rail at each grade;
                                                  fails above 3%
crosstalk         flow/crosstalk_nets.tcl,        peak crosstalk glitch on every net ahead of a clear, a clock
                  flow/crosstalk_report.py        pin, the scan enable or the test-mode select, at the slow
                                                  and fast corners; fails above 0.3 of the supply or on an
                                                  empty class (``make -f flow/flow.mk crosstalk``)
data-slew         flow/data_slew.tcl              transition on every data net of the core and lane clocks
                                                  at both routed levels, at the slow corner; fails above the
                                                  constraints' 0.75 ns
tree-slew         flow/tree_slew.tcl              transition on every pin of the chip's scan enable and
                                                  test-mode select trees, which the functional constraints
                                                  hold by case analysis, at the slow corner; fails above
                                                  0.75 ns or when a tree reads no transition
own-power         flow/power_target.py,           sign-off's chip power over the workload at the typical
                  flow/power_breakdown.py,        corner less the pads at 133 MHz, at most 27.4 mW, and the
                  flow/power_grades.py            pads within 1% of 61.24 mW (release 3.0's target); beside
                                                  it the power of both grades by class and each lane on the
                                                  chip workload; fails on a missing figure or a breakdown that
                                                  does not add up to its report
own-placed-data   flow/placed_parasitics.tcl      placed stand-ins: netlists and estimated parasitics
================  ==============================  ============================================================

Utilization per region is held by the floorplan check of the flow and is not repeated here.

From release 2.0 ``make signoff`` runs these checks after both levels' sign-off with
``make -f flow/flow.mk release-checks``, on sign-off's data of ``lrx_lane`` and ``lrx_chip``, together
with scan shift through every chain of both routed levels, the bond list, the signal layers, the
utilization, the reset report, the crosstalk check, data-slew on sign-off's slow-corner parasitics,
tree-slew and, from release 3.0, the power target. The crosstalk check extracts the routed databases itself (specification, "Crosstalk bound").
From release 4.0 flat timing, the IR drop sum and the power read both speed grades, and ``make signoff``
ends with ``make handoff`` and ``make handoff-timing`` (its table into ``build/handoff_timing``). Each
check's output names the grade of every row: ``133 MHz`` and ``150 MHz`` for functional mode, ``both``
for shift and capture. The other checks (port clocks, clock trees, transition and crosstalk) read the
functional constraints at the flow's 6.667 ns. None of them reads a slack or a timing window, so the
period does not enter their figures. The netlist latency runs the workload at 7.5 ns only.
Releases 1.2, 1.3 and 2.1 ran theirs on their ECO chips through the ECO makefiles at their own commits.

Flat timing
-----------

Functional mode is read twice, as ``func`` at 133 MHz (7.5 ns) and at 150 MHz (6.667 ns). Each of those
sessions sets ``LRX_CORE_PERIOD`` to its grade's period, and any other session runs without it. The check
fails when ``core_clk`` in a graded session has another period than its grade's. Shift and capture are
read once for both grades at the tester's 40 ns, because the capture window (inputs 5 to 15 ns after the
edge) cannot be met at a grade's period and the tester does not change with the grade. The summary ends
with a verdict for each grade over its functional rows and the test modes' rows, then the check's own.
On run 52's build the 133 MHz grade passes as in release 3.0 (+0.769 ns setup at the slow corner) and
the 150 MHz grade fails with -0.064 ns at the slow corner, bank 1's SRAM read, as it must on that layout.
On release 4.1's layout (run 64) both grades pass, with +1.109 ns and +0.681 ns at the slow corner.
A functional mode given without a grade failed in its session, since its constraints found no period.

One session a mode and corner links the chip's netlist with the lane's, reads the chip's parasitics,
then the lane's once for each of ``u_lane0`` to ``u_lane3`` at its own instance path, and reads the
mode's constraints with clocks propagated through the built tree. Functional mode adds
``constraints/lrx_chip_flat_func.sdc``, which bounds the elastic buffer crossings from each lane
clock into ``core_clk`` as the lane's own constraints do, because the chip's constraints leave them
to the partition. Capture mode uses ``constraints/lrx_chip_capture.sdc`` (test_mode high, scan_en
low, every domain on ``core_clk`` at 40 ns, no asynchronous groups).

The check records setup and hold WNS and TNS over all endpoints, recovery and removal included. It
fails on a negative slack, on gaps in the timing set-up other than the forwarded clock ports and the
spare flops' clock pins (tied low until an ECO takes them), when a parasitics file names a net or pin
that the netlist lacks, and when more than 5% of the nets inside a lane have no parasitics. With ideal
clocks (placed data) the outputs timed against a forwarded clock, and the forwarded clock ports themselves, are reported
apart and not judged, because the unbuilt tree then counts as their data path. The check does not
judge slew, capacitance or fanout, clock gating checks beyond their slack, or the typical corner.

Outputs after reset
-------------------

The simulator runs each level's netlist in four states with the kit's cell, pad and SRAM models and
their timing paths switched off (the command is ``NETLIST_SIM`` in the tools make include). Every
input is driven to a known value, every clock runs with its own phase, the lanes carry K28.5 of
both disparities, and the reset is held for its minimum length of 100 ns from the start. From
200 ns (lane) or 250 ns (chip) after the reset is released, the bench samples for 2 or 3 us and fails
if any watched pin is X or Z.

================  ==================================================================================
level             watched pins
================  ==================================================================================
lrx_lane          scan_out, char_valid, char_data, char_k, char_err, char_count, lane_sync
lrx_chip          dac_d, dac_frame, dac_clk_out, ret_d, ret_clk_out, spi_miso, and char_valid and
                  lane_sync of each lane instance
================  ==================================================================================

It holds test_mode, scan_en and spi_cs_n at their functional values, so it says nothing about test
mode, SPI frames, soft resets or traffic, and nothing about timing.

Latency on the netlist
----------------------

The chip testbench's ``+test=workload`` run (files and plusargs from ``design.json``) is built in
Verilator on the chip's netlist, with the lanes as their RTL (``OWN_LATENCY_LANE=netlist`` takes the
lane's netlist). Standard cells come from the functions in the kit's Liberty, the clock gate cells
and the pads from ``tests/netlist``, and the SRAMs from the kit's model. Cells have no delay. The run
starts from random register values, and the first value of every signal counts as an edge
(``--x-initial-edge``), because the cells' asynchronous clears act on an edge and the bench holds
``rst_n`` low from time zero. The check records ``FIGURE latency_cycles`` and the run's three latency
cases, each read from LATENCY over SPI with the ring empty:

================  ======================================================================================
case              packets
================  ======================================================================================
shortest          one 1-sample packet (4 words)
longest           one 128-sample packet (67 words, CRC word in the bank of word 2)
bank_conflict     the largest of nine candidates: the 67-word packet, and packets of 4 to 11 words each
                  with the next packet right behind it, so that its writes meet every bank alignment
================  ======================================================================================

It fails when a case or the figure is missing or above 12, when the bench does not end with BENCH
PASS, or when the run crashes. The bank conflict line also gives the number of candidates that took
a conflict's extra cycle.

Clock trees
-----------

One session a corner reads both routed netlists and their parasitics flat, as flat timing does, with
the functional constraints and clocks propagated, and without derates. From each clock's port it walks
the netlist through every cell that passes the clock on, so a buffer, inverter, clock gate or clock mux
counts as a level and the pad does not. Each register clock pin records its arrival of the clock's
rising edge (its falling arrival behind an odd number of inverters) and its level. For each clock and
corner the check lists the registers, their least, mean and largest arrival, the skew between them, the
levels, the buffers at the top and inside the lanes, the gates and muxes, and the arrival at each lane's
clock pin. ``core_clk`` also gets the mean arrival inside the lanes and at the top, and the SRAM clock
pins apart, since those are clocked early on purpose. The check fails when an input is missing, a
session ends in an error or times out, a parasitics file does not match the netlist, a line of its
table cannot be read, a clock reaches no register, or a clock net past the pads has no parasitics. With
ideal clocks it fails at once, since there is no tree to report. It sets no bar on skew or insertion
delay. The expected figures are derived in the specification, section "Core clock tree".

Port clocks and IR drop
-----------------------

For each level, the registers on its port paths are those that capture from an input (data pins
only, not clears or scan pins) or launch to an output. The chip is read flat, so that the capture
registers inside the lanes count for the chip's lane pins. For each clock and corner the check lists
the number of registers and their least, mean and largest insertion delay, and the skew between them.
It fails only when it cannot measure (a register that no clock reaches, or a level without port
registers). The bar on skew at port registers is sign-off's, which we do not repeat. With ideal
clocks every insertion delay is zero.

The IR drop sum reads the ``drop/NET`` items of the ``ir`` check in both levels' sign-off reports and
adds them per rail. The specification allows 3% per rail across the hierarchy, split as 2% in the
chip and 1% in a lane. A rail of the chip that no lane draws from carries the chip's drop alone, and a
lane rail that the chip does not have fails. The sum adds each level's worst point, wherever it lies,
so it is pessimistic. It is taken at each grade from that grade's pair of sign-offs (``lrx_chip`` with
``lrx_lane``, ``lrx_chip_150`` with ``lrx_lane_150``), whose IR drop follows its own workload's power. On a
copy of the 150 MHz chip report without its ``ir`` check it failed as it should.

Power target
------------

Release 3.0 must bring sign-off's power less the pads to at most 27.4 mW over ``test=workload`` at the
typical corner, 15% below run 45's 32.28 mW, with the pads within 1% of run 45's 61.24 mW, which the
board's loads set. ``make -f flow/flow.mk own-power`` reads ``power_mw`` and ``pad_power_mw`` from the
chip's sign-off report and the lane's ``power_mw``, which sign-off counts four times in the chip's total,
and fails on a missing or unread figure. On run 45's report it failed as it should (32.284 mW), and on a
report without the pad figure it failed as unread. The breakdown by net class and each lane instance on
the chip workload's activity come from the flow's power report (``chip-power``, ``lane-power``), which
the record of run 46 describes.

The target stays release 3.0's and is judged at 133 MHz only. Beside it ``own-power`` reports both grades
(``build/own_checks/power/grades.txt``). For each grade ``flow/power_breakdown.py`` splits the sign-off's
instance table by class with that sign-off's activity, and ``lane-power POWER_GRADE=GRADE`` runs the
chip workload on the routed netlists at the grade's period (``+period_ns=6.667`` for 150 MHz, into
``build/power/6_final_150``) and reads each lane instance on it. ``flow/power_grades.py`` then prints
the classes side by side with their change, and fails on a missing or unread figure, on classes that do
not add up to the report's total or pads, and on a report whose macro power is less than its four lanes
and the SRAMs, which means that the sign-off did not count the lanes. On run 52's layout, by class, mW:

================================  =======  =======  ======
class                             133 MHz  150 MHz  change
================================  =======  =======  ======
clock trunk and distribution      4.840    5.386    +11.3%
clock gates, clock pins           1.260    1.331    +5.6%
gated branches                    0.952    0.962    +1.0%
SRAM clock feed                   0.475    0.535    +12.5%
ungated registers                 4.834    5.307    +9.8%
gated registers                   5.264    5.316    +1.0%
logic                             2.463    2.494    +1.3%
SRAMs                             0.261    0.243    -7.0%
lanes (4 x the lane's own run)    4.013    4.107    +2.3%
total less pads                   24.364   25.681   +5.4%
pads                              61.236   61.248    0.0%
lanes on the chip workload        4.109    4.198    +2.2%
================================  =======  =======  ======

The clock trunk, the SRAM feed and the ungated registers run on every core edge and grow about as the
frequency (12.5%). The gated registers, the logic and the pads follow the data, whose rate is the
workload's and not the core clock's. Both columns come from whole sign-off runs of the four
configurations on run 52's layout, and each breakdown adds up to its report (85.599 and 86.929 mW). An
earlier run of ``lrx_chip_150`` with ``--only timing,power,ir`` counted no lane power in its report
(82.821 mW in all, 0.243 mW of macros), since the lane's report it read was partial, and the check
failed on it as it should, on the macros and on the total.

Scan enable and test-mode transition
------------------------------------

The functional constraints hold ``scan_en`` and ``test_mode`` by case analysis, so data-slew, which
follows the clocks' data, never reads their trees. ``make -f flow/flow.mk tree-slew`` takes the case
analysis off the two ports in a session of its own, follows each port's tree from its pad through
buffers and inverters to the first pin of any other cell, and reads every pin at its worst slew at the
slow corner on sign-off's parasitics of the chip (``build/signoff/lrx_chip/parasitics``). The net between
the port and its pad faces the board and is left out, as data-slew leaves it out. The limit is the one
data-slew reads, the constraints' 0.75 ns; ``SLEW_LIMIT`` replaces it. The check fails on a pin over the
limit, on a missing port, on a pin with no slew, and on a tree whose pins all read none.

On run 37's chip (commit 78f25d9) it passed for both trees: ``scan_en`` 11,567 pins on 1,389 nets,
worst 0.199 ns, and ``test_mode`` 319 pins on 129 nets, worst 0.199 ns, both at their pad's output.
With ``SLEW_LIMIT=0.1`` on the same data it failed, with 222 and 9 pins over, as it should.

Results
-------

When these checks were written the lane was routed and the chip only placed, and neither level had
been signed off. We ran them twice. The first run, ``make own-checks OWN_DATA=placed``, read both
placed databases with estimated parasitics and ideal clocks. The second read the routed lane from its
flow results (``6_final.v`` and ``6_final.spef``) with the placed chip, by giving
``OWN_LANE_NETLIST`` and ``OWN_LANE_SPEF`` on the command line. None of these figures is a sign-off
figure, and the chip's rest on an unbuilt clock tree.

=================  =================================  =================================================
check              placed levels                      routed lane, placed chip
=================  =================================  =================================================
flat timing        passes; setup WNS 1.097 ns (func,  passes with the same figures; every lane net
                   slow), hold WNS 0.019 ns (fast);   has parasitics
                   shift and capture 3.821 and 0.019
                   ns; forwarded outputs not judged
outputs after      passes at both levels              passes at both levels
reset
latency            9 core cycles, BENCH PASS, lanes   9 core cycles, BENCH PASS, lanes as the routed
                   as RTL                             netlist
port clocks        zero everywhere (ideal clocks)     lane alone, propagated: core_clk 0.43 ns mean,
                                                      0.19 ns skew; lane_clk 0.49 ns mean, 0.12 ns
                                                      skew (slow); 0.18/0.08 and 0.21/0.05 ns (fast)
IR drop sum        fails: no ir check in either       not run
                   level's sign-off report yet
=================  =================================  =================================================

The latency check with its three cases was then run on the final netlists of both levels from the
last whole sign-off run (``layout/final.v`` in each level's sign-off folder), with
``OWN_LATENCY_LANE=netlist``. The build took 5.4 minutes on one thread and the run 20 s.

=================  ===========  ====================================================
case               core cycles  note
=================  ===========  ====================================================
shortest           9            1 sample
longest            9            128 samples
bank_conflict      9            largest of 9 candidates, none with the extra cycle
=================  ===========  ====================================================

The workload passed and gave ``FIGURE latency_cycles 9``. No candidate produced a bank conflict on
the latency path, so edge 10 of the specification's latency table was not exercised (Chip-level
verification, Results, gives the reason). The check fails when an input is missing (a lane netlist
that does not exist), and when the bench prints none of the case lines (the bench before the cases
were added).
