Run 35: spare cells
===================

Release 1.3's functional ECO had to place new cells and route them, because the chip had no spare cells.
The chip flow now places 30 sets of them after global placement (specification, section "Floorplan").
We built the chip to detailed placement twice from an empty build folder with
``make -f flow/flow.mk chip-place THREADS=4``: at commit 3e6d465 without spare cells (37 s), and at
db96996 with them (42 s). Global placement is the same in both builds, so the difference below is the
spare cells and what the placement repair did around them.

Placement
---------

``flow/lrx_chip/spare_cells.tcl`` runs after the reset trees, before the repair. It logged::

    spare_cells: 30 sets, 480 cells, 9689 um2

The resizer's instance count after its repair rose by exactly 480 (25,777 to 26,257), and its design
area by 9,689 um2. Every set came through detailed placement and the timing repair: the spare-cell file
written from ``3_place.odb`` lists 30 sets of 16 cells. A script outside the flow compared each spare
cell's group with the region that its placed box overlaps, and found no difference. After legalization
the widest set spans 45.6 x 18.9 um. The tie nets carry 32 pins each and are dont_touch. The placement
repair warns that the 30 tie outputs hold too many pins and leaves them, and ``report_check_types
-max_fanout -violators`` on ``3_place.odb`` names none of them.

========================================  ============  ============
placed chip                               3e6d465       db96996
========================================  ============  ============
cells                                     26,159        26,581
cell area                                 656,272 um2   666,349 um2
core utilization (flow/utilization.py)    57.0%         57.5%
setup WNS, slow corner, ideal clocks      +1.292 ns     +1.261 ns
hold WNS, fast corner                     +0.019 ns     +0.022 ns
leakage, slow corner                      40.2 uW       41.1 uW
========================================  ============  ============

``report_power -corner slow`` gives the 480 spare cells 0.79 uW of leakage, 26 nW a set. Region
utilization, as ``flow/check_floorplan.py`` gives it, rose by up to 5 points. The framer region and the
playout gap also hold the middle sets of the column's edges:

==========  =====  ==========  ==========
region      sets   3e6d465     db96996
==========  =====  ==========  ==========
deskew      2      64.8%       64.9%
framer      3      61.3%       66.3%
return      2      59.4%       60.3%
control     4      59.5%       61.2%
playout     5      29.9%       30.5%
dac         2      56.3%       60.5%
==========  =====  ==========  ==========

The first run with spare cells failed ``flow/check_placed.tcl``::

    check: timing set-up has gaps: lrx_spare00_flop0/CLK lrx_spare00_flop1/CLK ...
    scan_enable_roots 31

The 60 spare flops have their clock pins tied low, so they count as unclocked registers, and their scan
enables come from the sets' tie cells, and ``flow/check_floorplan.py`` would have found them in no
chain. Both checks now leave cells named ``lrx_spare*`` out of the timing set-up and scan checks, and
the first reports their count (``spare_cells 480``). With that, both pass on the placed chip.

Later stages and sign-off
-------------------------

``make -f flow/flow.mk LANE_VIEW_STAGE=6_final chip-gds`` then built the chip on the routed lane to
its GDS (271 s with the lane). ``4_cts.odb``, ``5_route.odb`` and ``6_final.odb`` each hold the same
480 spare cells with the same masters. We ran sign-off on that chip, in two runs with their own
``--out``, for the checks that the spare cells could touch:

===========  =======  ==========================================================================
check        verdict  note
===========  =======  ==========================================================================
placement    pass
structure    pass
equiv        pass
electrical   pass     the 30 tie nets of 32 pins are not flagged
constrained  pass     the 60 unclocked spare flops are not flagged
slack        pass     setup +0.792 ns, hold +0.114 ns
drc          pass
gatesim      pass     24 of 24
lvs          error    the lane's GDS was not signed off in this build folder; the other 23 items
                      passed
rtl          fail     ``underflow_toggle`` and the second converter-domain synchronizer, since
                      ``rtl/`` holds release 1.3's fix and this layout release 1.1's RTL
===========  =======  ==========================================================================

No spare cell is named in any failure. The project's own checks were run on the placed databases
(``OWN_DATA=placed``). Flat timing failed in all six modes and corners on the 60 spare clock pins
(``timing set-up has gaps: lrx_spare00_flop0/CLK, ...``), and ``flow/flat_timing.py`` now leaves them
out as the placed checks do. Port clocks, outputs after reset and netlist latency (9 cycles) passed. The
clock tree report cannot run on ideal clocks.

Hand-off
--------

``make handoff`` writes ``lrx_chip_spare_cells.txt`` with ``flow/write_spare_cells.tcl``, which fails on
a database without spare cells (tried on 3e6d465's ``3_place.odb``). ``make handoff-check`` reads the
file against the hand-off netlist. Without a signed-off release layout we ran the check's own function
on the netlist that ``flow/write_netlist.tcl`` wrote from db96996's ``3_place.odb``, with the file
written from the same database in a folder ``lrx_chip/`` beside it::

    python3 -c "import sys, pathlib; sys.path.insert(0, 'flow'); import check_handoff; \
      print(check_handoff.check_spares(pathlib.Path('FOLDER'), ['TECH_LEF', 'STDCELL_LEF']))"

It found nothing. With ``tests/cases/spare_cells_bad.txt`` in place of the file (a master changed,
a cell renamed and a tie cell left out) it found 40 problems, among them::

    lrx_spare12_nand1 is not in lrx_chip_spare_cells.txt
    lrx_spare04_mux1 is a sg13g2_mux2_1 in lrx_chip.v, sg13g2_mux2_2 in lrx_chip_spare_cells.txt
    lrx_spare12_nand2 is not in lrx_chip.v
    lrx_spare29_aoi/A1 is not tied to a tie cell of set 29

The whole ``check_handoff.py`` on that folder gave ``HANDOFF CHECK FAIL`` with the spare-cell row
failing. A copy of the netlist with one spare input moved to another set's tie net, one spare buffer
driving a net and one spare scan enable left open gave five problems, which name all three.

Not run
-------

``make signoff`` and ``make handoff`` were not run, so the crosstalk and functional ECOs have not been
tried on a layout with spare cells, and no hand-off holds a spare-cell file yet. Sign-off's other checks
(bench, coverage, mutants, crossings, power, IR drop, clocks and the rest) were not run on the chip with
spare cells. CI's flow stops at global placement and never places the spare cells.
