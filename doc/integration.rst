Electrum-LRX integration notes
==============================

Electrum-LRX is built in two levels. The lane partition ``lrx_lane`` is hardened once and placed four
times in the chip ``lrx_chip``, which holds the pad ring, the eight SRAMs and the rest of the logic.
Both levels have their own constraints, sign-off configuration and limits, and the chip reads the
lane only through its views.

Levels and views
----------------

``make handoff`` writes the views of both levels into ``build/handoff/lrx_lane`` and
``build/handoff/lrx_chip`` and then reads each of them back. It starts from the routed databases and
sign-off's extracted parasitics that ``make signoff`` leaves, so it runs after that target. A missing
input is named and fails it. After a landing check's build, for example, the lane's views come from its
placement and ``build/lrx_lane/views`` holds no GDS, so ``make handoff`` stops there.

====================  ============================  ============================  ========================================
view                  lane file                     chip file                     made from
====================  ============================  ============================  ========================================
GDS                   ``lrx_lane.gds``              ``lrx_chip.gds``              the routed level, filled (the chip with
                                                                                  its seal ring)
abstract              ``lrx_lane.lef``              ``lrx_chip.lef``              the routed lane with occupied layers
                                                                                  blocked, and the die with its bond pads
Liberty               ``lrx_lane_CORNER.lib``       ``lrx_chip_CORNER.lib``       the routed level on sign-off's
                      (func) and                                                  parasitics, one session a mode
                      ``lrx_lane_MODE_CORNER.lib``                                (lane) and corner
                      (shift, capture)
SPEF                  ``lrx_lane_CORNER.spef``      ``lrx_chip_CORNER.spef``      sign-off's extraction of the final layout
netlist               ``lrx_lane.v``                ``lrx_chip.v``                the final database without fill, I/O
                                                                                  fill and corner cells
SDC                   ``lrx_lane_MODE_CORNER.sdc``  ``lrx_chip_MODE_CORNER.sdc``  the level's constraints, made to read
                                                                                  without the sign-off helper, the
                                                                                  functional ones once per speed grade
scan chains           ``lrx_lane_scan_chains.txt``  ``lrx_chip_scan_chains.txt``  each chain's ports and flops in shift
                                                                                  order, as stitched and patched
spare cells                                         ``lrx_chip_spare_cells.txt``  the final database's spare cells
bond pad Liberty                                    ``bondpad_70x70.lib``         ``views/`` of the repository
====================  ============================  ============================  ========================================

CORNER is ``slow`` (1.08 V, 125 C, maximum RC), ``typ`` (1.2 V, 25 C) or ``fast`` (1.32 V, -40 C, minimum
RC). MODE is ``shift`` or ``capture`` for the test modes and, in the constraints, ``func_133`` or
``func_150`` for functional mode at each speed grade. The Liberty files of functional mode keep the name
without a mode and serve both grades. The kit's own views of the standard cells, pad cells and SRAM at the
same corner are read beside these files, and the chip's netlist also needs the lane's abstract and Liberty
files.

Speed grades
------------

One layout is handed off for both speed grades. The grades differ only in core_clk's period, and with it
in the budgets that follow the period: the crossing and reset bounds of both levels and the lane's
core-side port budgets (60% and 40% of the period). Each level's functional constraints are therefore
written once per grade, and a user picks the grade by the file name:

=================================  =======  ==============
constraints                        grade    core_clk
=================================  =======  ==============
``LEVEL_func_133_CORNER.sdc``      133 MHz  7.5 ns
``LEVEL_func_150_CORNER.sdc``      150 MHz  6.667 ns
``LEVEL_shift_CORNER.sdc``         both     40 ns (tester)
``LEVEL_capture_CORNER.sdc``       both     40 ns (tester)
=================================  =======  ==============

The repository's functional constraints take the period from ``LRX_CORE_PERIOD``. In the hand-off copy
that lookup is replaced by the grade's value, so the files read without the variable, and the header names
the grade. Shift and capture run at the tester's period in both grades, because the tester sets that
period and not the grade.

The timing views (``lrx_lane_CORNER.lib`` and ``lrx_chip_CORNER.lib``) are one per corner for both
grades. A period could reach them only through their constraint arcs, which are taken from the paths'
delays, the setup and hold of the end registers and the uncertainty, not from the period. ``make handoff``
writes each view at both periods, holds the second copy (``build/handoff_logs/150``) to the first word by
word, and fails unless every number agrees within 0.1 ps. On run 52's build the slow and fast views come
out the same, and at the typical corner one number differs by 10 fs (the minimum pulse width on
``core_clk``, rounded through the period), in the lane's view and in the chip's model.

The lane's abstract is written by ``make -f flow/flow.mk lane-handoff``. It blocks every layer that the
lane uses, Metal1 to Metal4 for signals, and shows the supply pins on TopMetal1. The same target writes the
lane's Liberty files that the chip's flow and sign-off read (``build/lrx_lane/views``), from the flow's own
extraction, which has nominal capacitance at every corner.

The lane's hand-off Liberty files are written by ``make handoff`` with ``flow/write_handoff_view.tcl``, one
session for each mode and corner, so that no view takes another corner's delays. Each session reads the
routed lane and sign-off's parasitics at that corner, times the clocks through the built tree with the
lane's constraints of that mode, and writes a timing model whose arcs start at the lane's clock pins. The
chip adds its own clock latency up to those pins. The functional view keeps the name without a mode. The
test modes need views of their own, because there ``test_mode`` is high and ``lane_clk`` is held low, so
the lane's clock mux passes ``core_clk`` to the capture flops. The functional view times ``lane_d``
against ``lane_clk``, and a chip session in capture mode that reads it finds a hold check that the chip
does not have (-0.066 ns on ``lane0_d[0]`` at the slow corner in run 41's build, from the capture
constraints' 0.5 ns minimum input delay against the falling ``lane0_clk`` edge at the lane's pin). The
capture view times the same pins against ``core_clk``, and its worst lane input hold at the slow corner
is +3.316 ns, as in flat timing.

The chip's abstract describes the die as package and board integration see it. It gives the die outline
(1,690 x 2,920 um in release 3.0, 1,710 x 2,920 um up to release 2.1) and each of the 70 bond pads, the platform's ``bondpad_70x70`` on TopMetal2, as a
pin. A signal pad carries its port's name and direction. A supply pad carries the bond list's net name
(IOVDD, IOVSS, VDD or VSS) with USE POWER or GROUND, and each supply pin has one port for each of its
pads. Metal1 to TopMetal1 are blocked over the whole die, and TopMetal2 everywhere except on the pads.
``flow/write_die_abstract.tcl`` finds the bond pads, their nets and the pad cells they abut in the final
database.

The chip's spare-cell file is written by ``flow/write_spare_cells.tcl`` from the final database. After
two comment lines it gives one line per spare cell, with these columns:

=============  ==========================================================================
column         content
=============  ==========================================================================
set            the cell's set, 0 to 29
place          the set's place as named in the specification's floorplan section
instance       the instance name
master         the cell's master
x_um, y_um     the origin of the cell in um
orientation    the cell's orientation
state          ``left`` or ``taken``
output_net     the net on the cell's output, or ``-`` where the output has no net
=============  ==========================================================================

A cell is left while every input is on a tie net of its own set, and a tie cell is left while it ties
only cells of its set. Any other cell has been taken by a fix. The 480 cells built into the sets are
named ``lrx_spareNN_...`` and all of them are listed, taken or not, so a fix in the metal layers keeps
their names. A fix can also add cells to the spare list, for example a repair inverter whose output
drives nothing and whose inputs the fix ties to the nearest set's low tie. ``make handoff
SPARE_JOINED=FILE`` reads such a list, one cell a line with its set, instance, master and reason, and
``#`` starts a comment::

    25 rebuffer8773 sg13g2_inv_1 output reaches no other pin, low tie of set 25 at 247 um

Each cell of the list is given that set and its place, its state is found as for the built cells, and
its reason goes into a comment line at the top of the file. ``make handoff-spare-cells`` writes the file
alone. In release 2.0's database (run 41) the two repair inverters still have their inputs on logic
nets, so with ``tests/cases/spare_joined_run41.txt`` they are listed as taken.

The chip's timing model at each corner is written by ``flow/write_chip_model.tcl`` from the chip's netlist,
sign-off's parasitics and the lane's Liberty file at that corner, with the functional constraints and
the clocks propagated through the built trees. Its arcs start at the chip's ports, so they include the
chip's own clock latency. The constraints leave out the board's drivers in that session (``::lrx_views``),
so a board counts its own drivers once. The timer leaves out exceptions with ``-to`` or ``-through`` from
the model, which makes the model tighter than the netlist on the clock-domain crossings.

The hand-off constraints are the level's own, written by ``flow/write_handoff_sdc.tcl`` for each mode and
corner with a header that says so, and with propagated clocks set at the end. The lane's port budgets
count from the mean clock arrival at its registers through the sign-off helper's ``at_mean_arrival``.
In the hand-off copy each such call is replaced by the register clock pin that the helper chose, as
``-reference_pin``, on the routed netlist with sign-off's parasitics at that corner. The choice differs
between corners, which is why the lane's constraints come per corner. The chip's constraints use no
helper and differ between corners only in their header.

``make handoff-check`` first holds each level's GDS to its abstract (one top cell of the level's name, with
the abstract's size). It reads the chip's spare-cell file against the chip's netlist. Every listed cell
must be there with its master and output net, each of the 30 sets must hold its 16 built cells, and no
cell named ``lrx_spare`` may be left out of the file. A left cell must have every input on a tie cell of
its own set and an output that drives nothing, and a left tie cell may tie only cells of its set. A
taken cell must have no open input and at least one input on a net that no tie cell drives, and a taken
tie cell must tie some pin outside its set. The problems found go to
``build/handoff_check/spare_cells.txt``. Next, every output in each level's netlist whose net reaches no
other pin, port or assign fails the check unless its cell is in the spare-cell file. These failures go
to ``build/handoff_check/dangling_outputs.txt``, and the listed cells' outputs are named in the
summary. It then reads every other file back as a user would, with plain ``read_lef``, ``read_liberty``, ``read_verilog``,
``link_design``, ``read_spef`` and ``read_sdc``, one session for each level, mode and corner, and the
functional mode once for each grade. The chip's model is read with the die abstract in a board netlist of
one instance, against each grade's functional constraints. Every session runs without ``LRX_CORE_PERIOD``
in its environment, and a functional session fails unless ``core_clk`` has its grade's period, so a
missing grade's file, a file that still needs the variable and a file of the other grade all fail the
check. The check fails on a missing file, an error, a net without parasitics, a die
abstract whose pins differ from the model's, and any warning except the few listed in
``tools/handoff_messages.tsv`` with their reasons. Each chip port's net joins its bond pad to the pad cell by
abutment and has no wire, so it has no parasitics and is counted apart. So is the output of a cell in
the spare-cell file, whose output has no net, or a net that reaches no other pin, until a fix takes the
cell. A session fails on any other output whose net reaches no other pin. Release 2.0 has two such
outputs, on inverters of the timing repair (``rebuffer8773`` and ``rebuffer8834``), so its hand-off
fails the check with the spare-cell file written without a list, and passes with
``tests/cases/spare_joined_run41.txt``. The check reports the worst
setup and hold slack of each session in ``build/handoff_check/summary.txt`` but does not judge them,
since sign-off does. A plain timer takes a reference pin's early arrival for setup, so the lane's
output paths show a little less setup slack there than in sign-off. The check reads the functional
lane view in every mode of the chip, so its test-mode sessions still show the capture-mode hold check
above, which the chip does not have.

Views against flat timing
-------------------------

``make handoff-timing RUN=N`` reads every hand-off view as ``make handoff-check`` does, but with the
lane's view of the session's mode and the constraints of each grade, and holds it against flat timing of
the chip with its four lanes at the same grade's period on
sign-off's netlists and parasitics (``flow/view_timing.tcl`` in each session, ``flow/handoff_timing.py``
for the table). Paths are grouped by the port that starts or ends them. Lane inputs start on a lane data
pad, the DAC port ends on ``dac_d``, ``dac_frame`` or ``dac_clk_out``, the return port on ``ret_d`` or
``ret_clk_out``, and SPI starts or ends on an ``spi_`` pad. Other ports are ``rst_n``, ``test_mode`` and
``scan_en`` and, at the lane, its ports to the core. Inside paths start and end on a register or macro.
For the lane's own session the flat figures are taken from paths inside a lane (inside) and across its
boundary to the core (other ports). Each endpoint is searched for its eight worst paths from distinct
startpoints, so a class whose worst path is ninth at an endpoint of another class can be read a little
high. The gap is the view's slack less flat timing's, in ns, and the target fails when a view shows a
negative slack where flat timing does not. A negative slack that the view shares with flat timing is the
layout's, which sign-off and the own flat timing judge, so it is listed and does not fail the target. Each
grade gets its verdict over its functional rows and the test modes' rows.

The chip's sessions agree with flat timing within 1 ps at the lane inputs, the DAC and return ports and
SPI, in every mode and at every corner. Their inside hold is higher than flat timing's because the worst
hold path lies inside a lane, which the lane's own session shows at the flat figure. Their setup from
the other ports is up to 0.216 ns higher in functional mode, because flat timing follows the 15 ns bound
on ``rst_n`` into each lane, to the select mux of a reset synchronizer, where the lane's view ends at its
``rst_req_n`` pin. The lane's port rows differ from flat timing because its
constraints are the lane's budget, not the chip's pads. The chip's timing model is pessimistic by up to
0.19 ns at the DAC and return ports, and optimistic on setup from ``rst_n``, whose maximum delay is an
exception that the model leaves out. These figures are from run 41's build.

The table is from run 64's build (release 4.1) at both grades, and both end in a pass. At 150 MHz every
functional row on core_clk loses up to the 0.833 ns that the shorter period takes, and the chip's inside
setup at the slow corner is the SRAM read at about +0.68 ns. On release 3.0's layout (run 52) the same
row read -0.064 ns in the view and in flat timing alike, which the target listed as a shared miss.

.. include:: handoff_timing.inc

``make handoff-check-cases`` runs the check on copies of the hand-off that differ only in the chip's
spare-cell file, one copy for each ``tests/cases/spare_cells_*.txt``. Each case gives, after
``# expect:``, the problems that the check must report, and the target passes only when every copy
fails with all of them. The cases are written against release 2.0's netlist (run 41). They cover a
changed master, a renamed cell, a tie cell and a repair inverter left out, wrong states and a wrong
output net.

Clocks
------

Every clock enters on its own pad and is asynchronous to the others. The specification gives the
periods and the core clock tree (section "Core clock tree"), and the interface specification the
windows at the pins. ``core_clk`` enters at the south pad row and reaches its registers 2.42 ns after
the pad on average at the slow corner and 1.06 ns at the fast one (run 30). The port windows count from
the pins, so the board needs no allowance for that delay.

=============  ======  ===============================================  ===================
clock          side    drives                                           forwarded output
=============  ======  ===============================================  ===================
core_clk       south   deskew, packet path, registers, lane read sides
lane0..3_clk   west    each lane's capture and elastic buffer write
ref_clk        north   return-lane transmitter                          ret_clk_out (north)
dac_clk        east    converter FIFO read side, DAC output registers   dac_clk_out (east)
spi_sclk       south   SPI shift register
=============  ======  ===============================================  ===================

Both forwarded clocks are their source clock inverted, so the receiver captures on the forwarded
rising edge half a period after launch. ``dac_clk_out`` is taken from the same tree leaf as the
``dac_d`` registers and passes a centring delay. The window holds at the pins, so the board traces
of ``dac_d``, ``dac_frame`` and ``dac_clk_out`` should be matched in length. ``ret_clk_out`` is a
plain inverted ``ref_clk``. In shift and capture mode a clock mux at each domain root selects
``core_clk``, so the tester drives only ``core_clk``.

Reset and test pins
-------------------

``rst_n`` resets every domain asynchronously. The board must hold it low for at least 100 ns with
every clock running, the minimum that the interface specification gives, and it needs no timing
against any clock, because each domain leaves reset through its own two-flop synchronizer 2 to 3 of
its clock edges after ``rst_n`` rises. The functional constraints bound the assertion to 15 ns from the
pad to every clear and lane reset request, and carry no hold check on ``rst_n``. An SPI frame must
start with its first rising ``spi_sclk`` edge after ``rst_n`` has risen, since a frame that the reset
cuts is ignored until ``spi_cs_n`` rises. The soft resets are register bits and need no pins.

``test_mode`` and ``scan_en`` must be tied low in use, and the functional constraints time the chip
with both at 0. With ``test_mode`` high, every domain reset and the SPI chip-select clear come
straight from ``rst_n``, the clock muxes pass ``core_clk`` to every domain, and each chip scan input
is enabled. The 16 scan chains enter on ``lane0_d`` to ``lane2_d`` and ``lane3_d[0]`` and leave on
``dac_d``. Chains 0, 5, 10 and 15 begin with the own chains of lanes 0 to 3. The chains are 518 to 528
flops long, and a tester shifts 528 cycles (run 34's shift simulation). Release 1.3 adds the underflow
toggle's two synchronizer flops to the end of chain 6, which is now 528 flops long. The hand-off's scan
chain files give every chain in shift order.

=============  ===========  ========  ==========================================================
mode           test_mode    scan_en   tester
=============  ===========  ========  ==========================================================
shift          1            1         ``core_clk`` at 40 ns, ``ref_clk``, ``dac_clk`` and
                                      ``spi_sclk`` held low, ``rst_n`` held high
capture        1            0         as in shift
=============  ===========  ========  ==========================================================

In both test modes the tester drives ``lane0_d`` to ``lane3_d``, ``spi_mosi``, ``spi_cs_n`` and
``rst_n`` 5 to 15 ns after the rising ``core_clk`` edge at the pin, and strobes every output 5 ns
before the next rising edge. The shift and capture constraints also define the four lane clocks at
40 ns, only so that the lane views can time their own pins.

Port windows
------------

The functional constraints time every port against its own clock at the pins, and sign-off holds
them to the port budgets of its configuration for the chip. The constraints assume that the board
drives each input as strongly as a ``sg13g2_buf_4`` and loads each output with 10 pF. The table gives what the board must
provide at the chip's pins for each window in the functional mode, and the interface specification
gives the same windows from the chip's side.

===========================  ================  ==============================================================
ports                        clock             board
===========================  ================  ==============================================================
``lane0_d`` .. ``lane3_d``   its lane clock,   data changes 1.0 to 4.0 ns after every rising and falling
                             both edges        edge of the lane's clock at the pins; each lane is
                                               asynchronous to the others and to the core
``ret_d``                    ``ret_clk_out``   the receiver needs at most 4.0 ns setup and 1.0 ns hold to
                             rising            the rising edge at the chip's pins, traces included
``dac_d``, ``dac_frame``     ``dac_clk_out``   the converter needs at most 5.0 ns setup and 1.0 ns hold to
                             rising            the rising edge at the chip's pins, traces included, with
                                               10 pF on each pin and ``dac_clk`` at 90 MHz at most
``spi_mosi``, ``spi_cs_n``   ``spi_sclk``      the master changes them 0 to 10 ns after the falling edge,
                             falling           with ``spi_sclk`` at 10 MHz at most
``spi_miso``                 ``spi_sclk``      the master samples on the rising edge and needs at most
                             rising            10 ns setup and no hold
``rst_n``                    none              low for at least 100 ns with every clock running
``test_mode``, ``scan_en``   none              tied low
===========================  ================  ==============================================================

The clock inputs take 50 MHz on ``lane0_clk`` to ``lane3_clk`` and ``ref_clk``, 133 MHz on
``core_clk``, up to 90 MHz on ``dac_clk`` and up to 10 MHz on ``spi_sclk``, each from its own source.
The results document gives the slack that run 30 left on each window.

Supplies
--------

The bond list gives every supply pad with its net and lead.

======  ============================  ===============================================  ================
net     pads                          feeds                                            range at the pads
======  ============================  ===============================================  ================
IOVDD   two west, two east            pad ring                                         3.0 to 3.6 V
IOVSS   two west, two east            pad ring ground
VDD     one north, one south          core ring and grid                               1.08 to 1.32 V
VSS     one north, one south          core ground
======  ============================  ===============================================  ================

The ranges are those of the slow and fast sign-off corners, and the typical corner is 3.3 V and
1.2 V. The core ring and grid use TopMetal1 and TopMetal2 and are fed from the north and south core
pads. Metal5 straps over the SRAMs reach their Metal4 supply pins, and each lane connects on
TopMetal1. The static drop limit of 3 % per rail is shared as 2 % at the chip and 1 % in a lane, as
the specification gives, and the results document gives both levels' drops and their sum. Sign-off
leaves the pads' own current and the pad ring's rails out of the drop analysis, so the board's
decoupling of IOVDD is not covered by any figure here. In run 30 most of the chip's power was in the
output pads that drive the board's 10 pF loads.

Where the results are
---------------------

``make signoff`` builds the lane to its routed views and the chip to its final database from ``rtl/``,
runs sign-off of ``lrx_lane`` and ``lrx_chip``, and then the own checks on the routed layouts
(``make -f flow/flow.mk release-checks``): flat timing and the other own checks, the shift simulation
on the final netlists, the bond list check against the final layout, the signal layer check, the
utilization, the reset report, the crosstalk check, data-slew on sign-off's parasitics and tree-slew. A
stage of the flow is redone whenever the content of its inputs has changed, so from a clean checkout
every stage runs. The target fails when any check fails, after running all of them, and it fails when
the chip's flow writes no GDS.

==================================  ====================================================
result                              place
==================================  ====================================================
hand-off views                      ``build/handoff/LEVEL``
hand-off check                      ``build/handoff_check/summary.txt``
sign-off verdict and figures        ``build/signoff/NAME/report.json``
own checks                          ``build/own_checks``, one folder a check
crosstalk check                     ``build/crosstalk``
data transition                     ``build/data_slew``, ``build/tree_slew``
release layouts                     ``build/lrx_lane``, ``build/lrx_chip``
shift simulation                    ``build/own_checks/scan_sim``
reset report                        ``build/lrx_chip/reset_trees.CORNER.txt``
chip timing after each stage        ``build/lrx_chip/STAGE.timing.txt``
bus plan figures                    ``build/bus_plan``
run records and the table of runs   ``runs/``
==================================  ====================================================

Releases 1.2, 1.3 and 2.1 applied their ECOs to an earlier release's databases at their own commits,
and their results lay beside that release's in folders named after the ECO (``build/lrx_chip_feco``,
``build/lrx_chip_meco``).

Two documents are written from these outputs once a whole run has finished, and each names the run
it was written from. ``make -f flow/flow.mk results SIGNOFF_RUN=N`` writes the tables of the results
document (timing of every mode and corner at both levels, the worst path of each class, the static
drop of each rail, power on the sustained workload and the latency), and ``make -f flow/flow.mk
bus-plan SIGNOFF_RUN=N`` the tables of the bus plan. Both fail when a report or a section they need
is missing or can't be parsed.
