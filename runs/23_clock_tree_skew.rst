Run 23: core clock skew
=======================

Run 22 left ``core_clk`` at 1.860 / 2.227 / 3.423 ns (min / mean / max) and 1.563 ns of skew at the slow
corner, with 3,384 clock buffers at the top against 2,035 in run 20, and the lanes' core registers 0.3 ns
ahead of the top's. We rebuilt run 22 from commit 1fff1d6 (the same final DEF, bit for bit apart from its
header, for the lane, and the same figures for the chip) and traced the latest register on sign-off's
netlist and slow-corner parasitics, cell by cell from the pad, with a timing session of our own that is
not committed.

The cause
---------

The latest registers are converter FIFO and playout registers in the playout gap. Their path, with each
cell's place, the arrival of the edge that reaches the register and the output slew (ns)::

    u_pads.u_pad_core_clk              IOPadIn     ( 985, 230)   0.436  0.153
    clkbuf_0__218_                     inv_8       ( 986, 440)   0.521  0.095
    clkbuf_2_0__f__218_                buf_16      ( 798, 754)   0.692  0.074
    clkbuf_3_0_0__218_                 inv_16      ( 815, 905)   0.792  0.086
    clkbuf_4_1_0__218_                 buf_16      ( 794,1586)   0.979  0.055
    clkbuf_5_0__f__218_                buf_16      ( 807,1571)   1.134  0.115
    clkbuf_6_4_0__218_                 buf_8       ( 781,1174)   1.438  0.145
    clkbuf_7_9__f__218_                buf_8       ( 982, 996)   1.676  0.139
    clkbuf_leaf_80__218_               buf_4       (1068,1234)   1.966  0.109   playout region
    u_converter_fifo.clockgate$_18     slgcp_1     (1060,1189)   2.476  0.523   playout region
    clkbuf_0_..._converter_fifo__0018_ inv_1       (1063, 996)   3.264  0.774   SRAM channel
    clkbuf_leaf_0_..._fifo__0018_      inv_8       (1053,1189)   3.422  0.118   playout region
    u_converter_fifo.storage[5][1]     register    (1055,1185)   3.423

The gate stands at its registers, as ``pre_cts.tcl`` placed it, but the inverter that the tree builder
put behind it stands in the channel below SRAM bank 3, 193 um away, because the playout region covers
the whole gap and keeps every cell of other units out, the tree's cells included. The weak gate drives
the wire out to it (0.52 ns slew) and the ``inv_1`` drives it back (0.77 ns), so 0.95 ns pass between
the gate's output and the register. The same holds across the chip: 1,441 of the 1,538 gates drove such
an inverter, and for the 1,279 gates in regions it stood outside the region, 87 um away on average,
137 um in the playout gap and up to 363 um. The gap's upper levels stand outside it too, in the same
channel at y = 996 um, after a trunk that climbs to y = 1,586 um and comes back. The builder balanced
the rest of the tree against these long wires, so the gates' clock inputs spread over 1.55 to 2.24 ns
(estimated at global routing), which put the top's mean 0.3 ns after the lanes. ``post_cts.tcl`` moved
only the leaf cells into the regions, so these cells stayed where they were.

The buffer count has another cause. In run 20 the tree step's log says that the builder kept to buffers
alone, and it made 1,858 cells for 1,485 gates, so most gates had one buffer behind them at most. On the
run 19 floorplan the flow's builds (runs 20b to 22) never print that, and the builder uses inverters.
Each gate then gets two, one at the gate and one at its registers (3,438 cells made), which is the 1,350
more cells and one more level. We did not find what made the builder keep to buffers in run 20, which
was built by hand from run 15's database.

The fix
-------

``pre_cts.tcl`` now empties every region's group and turns the region into a guide before the tree is
built, so the builder and its placement put the tree's cells beside their loads. ``post_cts.tcl`` puts
every unit's cells back into their groups, restores the regions, and adds each tree cell whose middle
stands in a region to that region's group, before legalizing and evening the tree out as before. The
old step that moved leaf cells into the regions is gone, because the tree now stands where its loads
are. Turning the regions into guides alone left the builder's tree as it was, cell for cell, and
emptying the groups of regions that stay fences made the placer fail for want of room, so both are
done. The inverter on the SPI output register's clock is replaced by the builder with a copy of its own,
which joins as a tree cell. Lines from the tree step::

    pre_cts: 627 clock gate copies for registers spread over more than 60 um
    pre_cts: 1538 clock gates moved to their registers
    pre_cts: 6 regions opened to the tree
    post_cts: regions closed, 2964 tree cells joined the regions that they stand in, 1 members gone

The same register after the fix, with the gate's inverters 5 um from it::

    clkbuf_leaf_71__218_               buf_4       (1053,1204)   1.801  0.121   playout region
    u_converter_fifo.clockgate$_18     slgcp_1     (1062,1189)   1.971  0.042   playout region
    clkbuf_0_..._converter_fifo__0018_ inv_1       (1067,1189)   2.048  0.083   playout region
    clkbuf_leaf_0_..._fifo__0018_      inv_4       (1065,1185)   2.116  0.056   playout region
    u_converter_fifo.storage[5][1]     register    (1052,1185)   2.117

The builder's own estimate of the clock wire fell from 400,912 um to 170,381 um, and global routing's
total wire from 3.35 m to 3.02 m. The latest registers are now bank registers in the SRAM channels
(2.28 ns) behind two leaf buffers, and the earliest answer queue registers (1.93 ns).

Attempts
--------

=======  ============================================  ===================================================
attempt  change                                        what it showed
=======  ============================================  ===================================================
1        after the tree, each cell behind a clock      judged at global routing with estimated wires: the
         gate joins its gate's region beside the gate  latest register 3.40 to 2.73 ns, skew 1.42 to 0.78
                                                       ns. The builder's balancing against the long wires
                                                       stayed (a ``buf_1`` delay on ungated deskew
                                                       branches, a three-register gate in the middle of
                                                       the gap), which moving cells afterwards cannot undo.
                                                       Not kept
2        regions opened to the tree while it is built  this run's layout (table below)
3        2, with a buffer list for the tree builder    1,632 buffers at the top, levels 11-12, 2.063 /
         of ``sg13g2_buf_1`` to ``sg13g2_buf_16``      2.266 / 2.435 ns, 0.372 ns skew, lanes 2.170
                                                       against 2.268 ns at the top, clock power 11.79 mW,
                                                       func setup at slow +0.710 ns. Not kept: half the
                                                       cells, but 0.2 ns more insertion delay, the lanes at
                                                       the 0.1 ns limit and no less clock power
=======  ============================================  ===================================================

Attempts 2 and 3 were taken to the final layout and sign-off's timing and power checks. The scripts as
committed rebuild attempt 2's final DEF bit for bit.

Figures
-------

Insertion delay is from ``own-clock-tree`` (``flow/clock_report.py``) on sign-off's netlist and
parasitics of each chip layout, with the lane's netlist and parasitics from run 22's sign-off, since the
lane is unchanged. Slack is from ``signoff run signoff/lrx_chip.toml --only timing``, and power from
``--only power``, on each final DEF. The run 22 column is our rebuild, whose figures equal run 22's.

=============================================  ==========================  ==========================
figure                                         run 22                      run 23
=============================================  ==========================  ==========================
insertion, slow: min / mean / max              1.860 / 2.227 / 3.423 ns    1.934 / 2.066 / 2.277 ns
skew, slow                                     1.563 ns                    0.343 ns
lanes' mean against the top's, slow            1.934 / 2.234 ns            2.017 / 2.067 ns
insertion, fast: min / mean / max              0.802 / 0.927 / 1.361 ns    0.844 / 0.896 / 0.968 ns
skew, fast                                     0.558 ns                    0.124 ns
lanes' mean against the top's, fast            0.827 / 0.929 ns            0.873 / 0.896 ns
SRAM clock pins, slow                          1.425 to 1.565 ns           1.370 to 1.523 ns
levels after the pad                           10-11                       13-14
clock buffers at the top (in the lanes)        3,384 (44)                  3,302 (44)
clock gates                                    1,550                       1,550
clock power (sign-off power check)             11.67 mW                    11.60 mW
chip power                                     86.09 mW                    85.95 mW
sign-off func setup / hold, slow               +0.802 / +0.307 ns          +0.461 / +0.403 ns
sign-off func setup / hold, fast               +0.800 / +0.123 ns          +0.801 / +0.140 ns
sign-off shift setup / hold, slow              +2.806 / +0.307 ns          +2.809 / +0.403 ns
sign-off shift setup / hold, fast              +3.988 / +0.108 ns          +3.996 / +0.140 ns
sign-off clock skew figure                     1.563 ns                    0.767 ns
flow's final report, func setup / hold, slow   +1.413 / +0.216 ns          +1.428 / +0.260 ns
flow's final report, func setup / hold, fast   +0.789 / +0.058 ns          +0.796 / +0.075 ns
flow's final report, shift setup / hold, slow  +3.008 / +0.210 ns          +3.213 / +0.260 ns
flow's final report, shift setup / hold, fast  +4.016 / +0.053 ns          +4.132 / +0.074 ns
global-route overflow after repairs            0                           0
cell area (sign-off placement check)           764,071 um2                 757,719 um2
=============================================  ==========================  ==========================

Sign-off's ``clock_skew_ns`` figure is taken over all ways and edges, derates included, so it reads
higher than the own report. Sign-off lines on the run 23 layout::

    PASS  slack        48 of 48 items passed, 73 s
    PASS  clocks       16 of 16 items passed, 117 s
    PASS  electrical   19 of 19 items passed, 72 s
    PASS  power        10 of 10 items passed, 249 s
    PASS  placement    3 of 3 items passed, 11 s
    PASS  routing      5 of 5 items passed, 224 s
    PASS  antenna      1 of 1 items passed, 35 s
    core_clk   slow_1p08V_125C       7176   1.934   2.066   2.277   0.343  13-14     3302       44  1550
                                mean 2.017 ns in the lanes, 2.067 ns at the top
    CLOCK TREE PASS

What failed or was not checked
------------------------------

- The worst func setup check at the slow corner is the recovery check from
  ``u_control.u_clocks.u_link_reset_sync.stage_last`` into ``u_deskew.input_entry[0][8]``, which fell
  from +1.217 to +0.461 ns. Its clock paths gave it 0.1 ns more, but its reset net, some 40 buffers
  from the synchronizer's select, takes 0.77 ns longer. Placement leaves that net the same in both runs.
  In run 22 it ended sized mostly to ``sg13g2_buf_16``, and now mostly to ``sg13g2_buf_8`` and smaller,
  with a few other buffers, so the repairs after the tree treat it differently. We did not find which
  step. The flow's timing leaves recovery out, so the margin of this net moves with each layout. It is
  met.
- The SRAMs are now clocked about 0.5 ns ahead of the bank registers, against about 0.7 ns in run 22.
  Their input hold at the slow corner, with 5% derates in our own session, went from +0.65 to +0.70 ns,
  and sign-off's hold checks pass.
- The tree has more levels (13-14 against 10-11), with shorter stages, because the builder now drives
  the regions' registers from inside them.
- Only sign-off's timing, power, placement, routing and antenna checks ran on this layout. Equivalence,
  the netlist checks, gate-level simulation, IR drop, DRC and LVS were not run, nor the project's own
  checks other than the clock tree report. The netlist differs from run 22 in the clock tree and in
  the buffers and sizes of the repairs after it.
- What made the builder keep to buffers in run 20 is not known.
