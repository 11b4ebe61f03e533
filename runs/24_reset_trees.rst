Run 24: reset trees
===================

In the release layout of run 22 the worst recovery path at the slow corner had +1.22 ns. It starts at
the link reset synchronizer, passes its test-mode select and then 41 buffers in series (37 of them
``sg13g2_buf_16``, named by the repair steps), and reaches the deskew input registers at the top of the
die 4.97 ns after the select. Removal at the fast corner and shift-mode hold run through the same cells.

We first rebuilt commit 1fff1d6 in an empty build folder on three threads, through the final database,
and ran sign-off's ``slack`` check on it. It gave run 22's figures (setup +0.800 ns, hold +0.108 ns,
recovery +1.2168 ns), so that build is the "before" below. The worst path, from sign-off's report::

    2.9466 ^ u_control.u_clocks.u_link_reset_sync.u_select/X (sg13g2_mux2_2)
    3.1243 ^ load_slew11637/X (sg13g2_buf_8)
       ... 39 more buffers, about 0.10 to 0.13 ns each
    7.9008 ^ fanout21388/X (sg13g2_buf_16)
    7.9130 ^ u_deskew.input_entry[0][8]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1)
   -0.2053   library recovery time
    1.2168   slack (MET)

Cause
-----

We followed the seven synchronized resets through the databases of each stage, counting the buffers
between each select and its farthest pin (all of the reset's buffers in brackets). Synthesis already
buffers every reset for the fanout limit of 8, without knowing where the pins will lie (the link reset
had 271 buffers in 14 levels at global placement). The placement repair then adds buffers for slew
along the die, mostly in series, and the
later repairs add more:

===============  =====  =================  ==================  =============
reset            pins   global placement   detailed placement  routed
===============  =====  =================  ==================  =============
link_rst_n       1,412  14 (271 buffers)   33 (347)            41 (428)
core_rst_n       440    9 (77)             9 (79)              10 (81)
play_rst_n       310    9 (57)             17 (89)             19 (99)
ret_rst_n        95     12 (27)            29 (47)             33 (53)
dac_rst_n        55     5 (12)             26 (37)             40 (55)
queue_wr_rst_n   35     9 (13)             22 (26)             25 (30)
queue_rd_rst_n   34     10 (13)            47 (53)             69 (75)
===============  =====  =================  ==================  =============

So none of the resets has a planned structure, and the small ones behind long chains show that length,
not pin count, drives the chains. The link reset's pins are 783 bank registers in the SRAM channels,
501 in the deskew region and 128 in the framer, spread over 1.9 mm north of the synchronizer. At eight
pins a driver they need four levels, not 41.

Fix
---

``flow/lrx_chip/reset_tree.tcl`` runs before the placement repair. It finds each select by query, takes
away the buffers that synthesis put behind it, and builds a tree: leaf clusters of at most eight pins
inside one region, levels of eight buffers above them, and a trunk of ``sg13g2_buf_16`` every 400 um
from the select to the root. The cells and nets of the tree are marked so that the repair steps leave
them alone, since otherwise they rebuild cells put in by hand. The plan, the cell sizes and the
recovery and removal budgets are in the specification, section "Reset distribution".
``make -f flow/flow.mk chip-reset-report`` times every reset on the routed chip at both corners.

The tree step logged::

    reset_tree: core reset, 440 pins in 3 regions, 57 leaf buffers, 3 levels, 2 trunk buffers over 467 um, 77 buffers removed
    reset_tree: link reset, 1412 pins in 3 regions, 177 leaf buffers, 4 levels, 4 trunk buffers over 1218 um, 271 buffers removed
    reset_tree: play reset, 310 pins in 3 regions, 41 leaf buffers, 3 levels, 3 trunk buffers over 1085 um, 57 buffers removed
    reset_tree: 4 cells resized

=====  ===================================================  =============================================
build  change                                               what it showed
=====  ===================================================  =============================================
1      trees built, buf_8 at level 2                        the placed check failed: the new cells'
                                                            supply pins were not connected
2      supplies connected                                   every slack met; the router's crosstalk
                                                            estimate named a level 2 net of the play
                                                            reset (a buf_8 with 1.4 mm of wire)
3      buf_16 for level 2 clusters wider than 300 um        this run's layout
=====  ===================================================  =============================================

Figures
-------

Per reset, from ``chip-reset-report`` on the final database (extracted wires, 5% derates, functional
mode). Insertion is from the select's output to the pins, earliest to latest, and "buffers" counts the
cells passed from the select to a pin. The same report on the before build gave the link reset +1.27 ns
of recovery, against +1.22 ns at sign-off.

Slow corner:

===============  =====  =======  =======  ===========  ===========  ===========  ===========
reset            pins   buffers  buffers  insertion    insertion    recovery     recovery
                        before   after    before (ns)  after (ns)   before (ns)  after (ns)
===============  =====  =======  =======  ===========  ===========  ===========  ===========
link_rst_n       1,412  2-41     8        0.27-4.90    1.20-1.61    1.27         4.49
core_rst_n       440    2-10     5        0.46-2.71    0.72-0.92    3.57         5.29
play_rst_n       310    6-19     6        0.95-4.26    0.92-1.18    2.27         4.90
ret_rst_n        95     27-33    9        3.84-5.25    1.24-1.39    13.69        17.40
dac_rst_n        55     10-40    5        1.43-6.11    0.72-0.87    3.83         9.15
queue_wr_rst_n   35     23-25    8        2.99-3.92    1.18-1.31    2.28         4.62
queue_rd_rst_n   34     24-69    8        3.35-10.71   1.14-1.28    8.14         17.51
===============  =====  =======  =======  ===========  ===========  ===========  ===========

Removal at the slow corner went from 0.75 to 1.24 ns (core) and from 0.80 to 1.70 ns (link), and no
reset has less than 1.24 ns after.

Fast corner:

===============  ===========  ===========  ===========  ===========  ===========  ===========
reset            insertion    insertion    recovery     recovery     removal      removal
                 before (ns)  after (ns)   before (ns)  after (ns)   before (ns)  after (ns)
===============  ===========  ===========  ===========  ===========  ===========  ===========
link_rst_n       0.11-2.12    0.51-0.74    4.71         6.05         0.31         0.66
core_rst_n       0.20-1.13    0.31-0.40    5.75         6.43         0.27         0.49
play_rst_n       0.39-1.74    0.42-0.56    5.25         6.22         0.74         0.59
ret_rst_n        1.59-2.17    0.57-0.64    17.27        18.76        1.79         0.72
dac_rst_n        0.59-2.53    0.32-0.38    7.99         10.16        0.79         0.49
queue_wr_rst_n   1.25-1.63    0.55-0.61    5.22         6.11         1.45         0.80
queue_rd_rst_n   1.38-4.43    0.52-0.59    14.96        18.80        1.57         0.68
===============  ===========  ===========  ===========  ===========  ===========  ===========

Removal falls where a reset used to reach its nearest pins through a long chain, and rises on the two
resets whose nearest pins sat right behind the select. Every reset keeps at least 0.49 ns.

Sign-off's ``slack``, ``electrical``, ``structure``, ``equiv`` and ``placement`` checks on the final
DEF, worst item of each group (the 48 items of ``slack`` pass before and after)::

    recovery/func/slow   +1.2168 -> +4.3636  link select to u_path.u_buffer.bank_wdata[2][7] RESET_B
    recovery/func/fast   +4.6397 -> +5.9869
    removal/func/slow    +0.7370 -> +0.6815  control[0] to the link synchronizer's clear
    removal/func/fast    +0.2821 -> +0.2634  control[0] to the link synchronizer's clear
    setup/func/slow      +0.8020 -> +0.9086
    setup/func/fast      +3.4151 -> +3.4115  (output setup of dac_d: +0.8004 -> +0.8012)
    hold/func/slow       +0.3066 -> +0.3446
    hold/func/fast       +0.1232 -> +0.1460
    setup/shift/slow     +2.8059 -> +2.7552
    setup/shift/fast     +3.9896 -> +3.9858
    hold/shift/slow      +0.3066 -> +0.2786
    hold/shift/fast      +0.1085 -> +0.0781  dac_out.pop_gray[1] to playout.u_pop_sync
    recovery/shift/slow  +2.8450 -> +3.8091  rst_n to spi_miso RESET_B
    removal/shift/fast   +4.6537 -> +4.5606

The worst removal is now on the soft link-reset request into the synchronizer's clear, which the tree
does not carry. It moved with the clock tree's leaves (the synchronizer is clocked 0.15 ns after the
control register at the fast corner). The worst shift hold moved with the placement of the converter
FIFO's pointer crossing, which is repaired in shift mode with a 0.2 ns margin at placement.

==================================  ================  ================
figure                              before            after
==================================  ================  ================
buffers on the seven resets         821               383
global-route overflow (tracks)      0                 0
global-route wire length            3,346,755 um      3,000,444 um
detailed-route violations           0                 0
cell area (sign-off placement)      764,071 um2       753,393 um2
==================================  ================  ================

What failed or went unchecked
-----------------------------

The router's crosstalk estimate still names a few nets ahead of reset pins that neighbours could
flip: the play reset's widest level 2 net (0.65 of the supply, from 0.68 in build 2) and, as in run 22,
nets of the repair chains behind the ``rst_n`` pad (up to 0.72). Sign-off does not check crosstalk,
and the routed coupling of these nets was not extracted, so the risk stands unmeasured. The ``rst_n``
pad's net, which asserts every domain through the synchronizers' clears, was left out of this run,
since it is bounded by its 15 ns maximum delay, and still reaches some of its pins through 20 cells or
more in series.

The flow's own stage reports (``6_final.timing.txt``) time the final database without wire parasitics:
the extraction in that session is never handed to the timer. The reset report writes and reads the
extracted SPEF, and agrees with sign-off within 0.06 ns on the link reset's recovery.

Only the sign-off checks listed above were run. ``clocks``, ``routing``, ``antenna``, ``drc``,
``lvs``, ``power``, ``ir``, ``gatesim`` and ``record`` were not, nor the project's own checks. The
figures that ``record`` holds will move (hold slack 0.108 to 0.078 ns, cell area by 1.4%), so
``runs/signoff.csv`` needs the next whole sign-off's figures. ``make chip-gds`` wrote the GDS, which was
not checked.
