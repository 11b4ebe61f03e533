Run 25: a transition limit on data paths
========================================

Release 1.0's worst setup path at func slow (run 22, +0.802 ns) passes three slow nets in a row. We rebuilt
commit 1fff1d6 in a build folder of its own and ran ``signoff run signoff/lrx_chip.toml --only timing`` and
the same for the lane on it. Both gave run 22's figures (chip +0.800 / +0.108 ns setup / hold, lane +1.977 /
+0.086 ns), and the path is the same::

    Fanout       Cap      Slew     Delay      Time   Description
         4   47.1697    0.2528    0.3105    3.8176 v u_path._1326_/Y (sg13g2_nand2_2)
         4  105.7971    1.3570    1.1617    4.9793 ^ u_path._1380_/Y (sg13g2_nor2_1)
         3   51.2603    0.7384    1.0201    5.9994 v u_path._1382_/Y (sg13g2_nand2_1)
         3   53.7054    0.8610    0.7077    6.7071 ^ u_path._1383_/Y (sg13g2_o21ai_1)
                                            8.3677   data arrival time
                                            0.8020   slack (MET)

What the repair held
--------------------

No constraint file set a transition limit, and neither level's settings gave ``SLEW_MARGIN`` or
``CAP_MARGIN``. The flow's two ``repair_design`` passes (after global placement and after global routing)
therefore ran without a margin against the Liberty limits alone. In the kit's slow and fast standard-cell
Liberty every input pin has ``max_transition`` 2.5074 ns, equal to ``default_max_transition`` and to the last
index of the delay and constraint tables, and every output has ``max_capacitance`` 0.3 pF. The SRAM's
address, data, mask and control inputs have 0.5952 ns (default 1.0 ns), and the pads' core-side inputs
2.5 ns. ``repair_timing`` repairs no slew, and the tree builder keeps its own leaf target (83.6 ps at the
slow corner). A data net could so reach 2.5 ns, and the placement repair found only 3 slew violations.

The limit
---------

The specification's limit is 0.75 ns, derived in its section on the data transition limit: a weak gate's
stage delay shifts by about a tenth of its net's slew for the 12% between nominal and worst-case
extraction, and 0.75 ns keeps that shift to 1% of the 7.5 ns period. It is set with
``set_max_transition -data_path`` on core_clk and the lane clocks at the chip and on every clock at the lane.

A first build (run 25a) set the limit on the whole design and repaired 20% under it. Sign-off's electrical
check failed on three groups of pins:

- The 25 bond pads on the output nets, which face the 10 pF board load:
  ``IO_BOND_u_pads.u_pad_spi_miso/pad 2.812 ns (at most 0.75)``. Sign-off lists the output pads' own pins
  as board-facing, but a copy of the chip's sign-off configuration with the bond pad pins added to that
  list was refused (``matches no macro or pad pin``), so no limit that reaches the board side can pass.
- The scan enable tree, up to ``rebuffer6011/A 1.564 ns``. Every mode holds scan_en by case analysis, so the
  flow's repairs see no slew there, while sign-off judges it.
- One data net at 0.7538 ns after global routing had left it under 0.6 ns.

The limit on the data paths of the listed clocks keeps the board side, the scan enable and test_mode trees
and the clock tree out. dac_clk, ref_clk and spi_sclk are left out because their data end on the output
pads. On run 25a's layout this form left only the 0.7538 ns net, which the wider margin below removed.

Global-route estimates fall short of sign-off's extraction. On release 1.0's layout, nets over 0.4 ns after
global routing had 1.08 times that slew at sign-off's slow corner in the median, 1.30 at the 90th
percentile and 1.61 at the 99th. The long ones run on Metal5, for which the platform's estimate takes
0.086 fF/um, while a fit over 7,160 routed nets of the nominal extraction gives 0.123 fF/um (Metal2 to Metal4
agree within 16%). For example ``u_return.u_transmitter._0429_``, 403 um on Metal5 from an ``sg13g2_nand4_1``,
had 38 fF and 0.72 ns after global routing and 84 fF and 1.52 ns at sign-off. Repair now aims 25% under
the limit at both levels (``SLEW_MARGIN = 25``).

Results
-------

Data nets are counted by ``make -f flow/flow.mk data-slew`` (``flow/data_slew.tcl``) on sign-off's slow
SPEF of each level: nets on the die that carry data of a limited clock, with their worst pin slew. Before
is release 1.0's layout read with the new constraints. Slacks are sign-off's (``--only timing``), and
cell area is the placed cells less the macros.

============================================  ====================  ====================
figure                                        release 1.0           run 25
============================================  ====================  ====================
chip data nets over 0.75 ns, limited clocks   456 of 26,534         0 of 27,849
chip worst data slew, limited clocks          1.673 ns              0.698 ns
chip data nets over 0.75 ns, every clock      468 of 28,020         3 of 29,247
chip worst data slew, every clock             1.673 ns              0.913 ns
lane data nets over 0.75 ns                   0 of 1,375            0 of 1,363
lane worst data slew                          0.676 ns              0.445 ns
chip setup func slow / fast (ns)              +0.802 / +0.800       +0.740 / +0.754
chip hold func slow / fast (ns)               +0.307 / +0.123       +0.317 / +0.124
chip setup shift slow / fast (ns)             +2.806 / +3.988       +2.784 / +3.998
chip hold shift slow / fast (ns)              +0.307 / +0.108       +0.317 / +0.096
lane setup func slow / fast (ns)              +1.977 / +2.431       +1.971 / +2.430
lane hold func slow / fast (ns)               +0.145 / +0.086       +0.141 / +0.084
lane setup shift slow / fast (ns)             +8.520 / +9.237       +8.535 / +9.246
lane hold shift slow / fast (ns)              +0.310 / +0.086       +0.307 / +0.084
chip cell area                                764,071 um2           773,052 um2
lane cell area                                29,043 um2            28,931 um2
core_clk mean arrival, func slow              2.209 ns              2.304 ns
chip clock skew (sign-off)                    1.563 ns              0.966 ns
============================================  ====================  ====================

The three nets over 0.75 ns among every clock are on dac_clk and ref_clk data, which the constraints do
not limit, the worst being ``u_scan.out_mux_0/A1``. The flow's own extraction gives a chip worst of 0.637 ns
and a lane worst of 0.438 ns. The chip's repair after global placement found 452 slew violations and
inserted 912 buffers (643 before), and the one after global routing found 3.

Sign-off's electrical check passes at both levels, including the chip's
``signoff run signoff/lrx_chip.toml --only electrical``::

    PASS  electrical   19 of 19 items passed, 58 s
            note: 25 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged

The release path's group, core_clk, now has +1.294 ns at func slow in place of +0.802 ns. The chip's worst
setup at func slow moved to the link reset's recovery (+0.740 ns, +1.217 ns before), through a chain of
some 40 buffers that the slew repair now splits into shorter stages. At the fast corner the worst is the DAC
port window (+0.754 ns, +0.800 ns before), which follows the clock tree. The tree itself was rebuilt on the
new placement, with the same settings. Global routing left no overflow and detailed routing no violation at
either level, and ``signoff run --early`` passes on both placed DEFs.

The report script fails as it should on bad input: ``make -f flow/flow.mk data-slew SLEW_LIMIT=0.05`` gives
``data_slew: FAIL lrx_chip func slow, 23315 of 27849 data nets over 0.050 ns`` and make stops with an
error, and the chip's shift constraints, which set no limit, give
``data_slew: FAIL, no data-path set_max_transition``.

Not checked
-----------

Only sign-off's timing groups, the electrical check and the early checks were run on this layout. DRC,
LVS, antennas, the power grid, IR drop, the bench on the netlists, the equivalence check and the project's
own checks were not, and the hand-off views were not rebuilt. The cell area, slacks and clock figures moved
by more than 2% against runs/signoff.csv, so sign-off's ``record`` check will fail until a whole run
records them. The bus plan still gives run 22's worst slew of 1.673 ns.

The scan enable tree is not bound by the limit and reaches about 1.3 to 1.4 ns at the slow corner before
and after (our own query with scan_en free). The Metal5 estimate was not corrected, and the flow's
``report_timing.tcl`` reads its extraction without passing it to timing (the router notes LPN-0014), so
the flow's own 6_final timing figures carry no wires; we used sign-off's instead.
