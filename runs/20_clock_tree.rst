Run 20: the core clock tree
===========================

In run 15's layout the registers were reached through up to 23 cells after the ``core_clk`` pad. The tree
step's log gave 7,247 sinks, 2,419 new clock buffers, 27 levels, and a latency of 2.01 to 3.43 ns with
1.42 ns of skew by the router's own estimate.

On sign-off's netlist and parasitics the registers were clocked 2.45 to 3.53 ns after the pad at the slow
corner, with 1.08 ns of skew. Seven thousand registers at eight loads a driver need five levels, so we
looked in ``4_cts.odb`` for where the other levels and buffers came from.

- Every one of the 911 clock gates had two inverters behind it, mostly ``inv_1`` and then ``inv_4``. That
  is 1,891 of the 2,419 buffers and two levels. The gate cell is weak, and placement had left the gates
  55 um on average, and up to 745 um, from the registers that they clock.
- None of the 2,433 clock cells stood inside the deskew strip, which holds 4,349 of the registers,
  because the strip's region takes only its own unit's cells. 679 of them stood in a file on the strip's
  east edge at x = 775.2 um, with leaf wires of up to 300 um into it.
- Without a bound on skew the tree builder delayed branches of the deskew FIFOs on purpose to gain setup
  (lane 2's FIFO up to 3.53 ns against 2.45 ns elsewhere), and padded the rest of the tree with
  single-load buffers. ``CTS_BUF_DISTANCE = 300`` added a repeater every 300 um on top of that.
- The pad was no cause. It takes 0.14 ns, and the inverters from the pad to the middle of the die took
  0.45 ns.

The fix goes to those causes. ``pre_cts.tcl`` copies every clock gate of four or more registers whose
registers span more than 60 um (664 copies, each joining its original's region) and places each gate at
the middle of its registers. ``CTS_ARGS`` gives the tree builder a cluster size of 8 and no buffer
distance, and ``LRX_CLOCK_SKEW_BOUND`` a skew bound of 0.3 ns. ``post_cts.tcl`` moves each leaf buffer whose registers lie in one region
into that region at their middle (1,409 cells) and has the router even the tree out again. The skew
bound and the evening out are the router's own, so their hooks stand in ``tools/``.
The SRAM trunk, the lane clocks and the DAC trim are as before. The tree's structure and the derivation
of its figures are in the specification, section "Core clock tree".

Each build of the tree went against the cause that the one before it showed:

=====  =======================================================  =======================================
build  change                                                   what it showed
=====  =======================================================  =======================================
1      skew bound, ``buf_16`` as root cell, gates moved         13 levels but 3,010 buffers, and gates
                                                                with spread registers came last
2      the router's own copying of clock gates as well          no copy made, the same tree
3      gates copied above 60 um                                 4,383 buffers: the copies were placed
                                                                outside their region
4      copies join their region, every tree cell moves into     routed ``ref_clk`` 0.56 ns later, as
       the region of its loads                                  repeaters were pulled onto their loads
5, 6   only leaf cells move, ``buf_16`` SRAM trunk, lane clock  SRAMs only 0.1 ns earlier, hold at
       buffer removed                                           ``lane0_d[4]`` missed by 15 ps
7      build 4 with leaf cells only                             776 hold buffers: the root cell setting
                                                                put a ``buf_16`` behind 818 gates
8      no root cell setting                                     this run's layout
9, 10  one buffer ahead of each lane's ``core_clk`` pin         lanes balanced and 0.51 ns of skew, but
                                                                recovery at the deskew strip missed by
                                                                0.29 ns
=====  =======================================================  =======================================

Builds 9 and 10 were left out of the scripts (see below), and the scripts as they stand rebuild build 8's
database bit for bit.

``make -n -f flow/flow.mk chip-cts LANE_VIEW_STAGE=6_final THREADS=4`` showed that make would rerun the
floorplan and both placement stages of both levels, because those stages' hash holds the checkout's
absolute path (``LRX_ROOT=...`` in the ORFS call). We therefore ran the tree step and the timing reports
of the ``chip-cts`` recipe by hand from run 15's placed database, then global and detailed routing and
the final step as their recipes do, on 4 threads. The tree step takes 35 s. Sign-off's ``slack``,
``clocks``, ``electrical``, ``routing``, ``antenna`` and ``placement`` checks were run on the final DEF.

Figures
-------

Insertion delay is from the pad to the register clock pins at the rising edge, without derates, from
``make -f flow/flow.mk own-clock-tree`` on sign-off's netlist and parasitics. Slack at the tree step is
the stage's ``4_cts.timing.txt`` (placement parasitics, 5 % derates), and sign-off slack is from
``signoff run --only slack,clocks``.

==============================================  =====================  =====================
figure                                          run 15                 run 20
==============================================  =====================  =====================
insertion delay, slow: min, mean, max           2.45, 2.78, 3.53 ns    2.10, 2.40, 2.71 ns
skew, slow                                      1.08 ns                0.60 ns
insertion delay, fast: min, mean, max           1.07, 1.20, 1.44 ns    0.89, 1.03, 1.15 ns
skew, fast                                      0.37 ns                0.26 ns
lane core registers against the top, slow       0.18 ns early          0.21 ns early
SRAM clock pins, slow                           1.36 to 1.45 ns        1.35 to 1.52 ns
levels after the pad                            20 to 23               10 to 12
clock buffers at the top                        2,330                  2,035
clock gates                                     911                    1,575
hold buffers from the tree step's repair        343                    313
tree step, func setup/hold, slow                +0.923 / +0.227 ns     +0.940 / +0.108 ns
tree step, func setup/hold, fast                +0.694 / +0.100 ns     +0.685 / +0.100 ns
tree step, shift setup/hold, slow               +2.313 / -2.087 ns     +4.544 / -0.392 ns
tree step, shift setup/hold, fast               +6.482 / -0.734 ns     +4.720 / +0.035 ns
sign-off func setup/hold, slow                  +0.596 / +0.156 ns     +0.759 / +0.269 ns
sign-off func setup/hold, fast                  +0.759 / +0.083 ns     +0.741 / +0.089 ns
sign-off shift setup/hold, slow                 +4.119 / +0.001 ns     +3.624 / +0.066 ns
sign-off shift setup/hold, fast                 +4.565 / +0.039 ns     +4.296 / +0.063 ns
sign-off clock skew, clock slew                 1.083 ns, 105 ps       0.815 ns, 61 ps
design area at the final step                   1,351,369 um2 (60 %)   1,320,249 um2 (59 %)
==============================================  =====================  =====================

The flow's own report shows shift-mode hold misses at the tree step in both runs, where sign-off passes
both routed layouts in shift mode; we did not look into the difference. The design area fell with the
timing repair's buffers, 4,682 against 9,789 in run 15.

The tree step's log now gives 2,089 new clock buffers and 12 levels for the same 7,247 sinks. Lines
from the reports::

    pre_cts: 664 clock gate copies for registers spread over more than 60 um
    pre_cts: 1575 clock gates moved to their registers
    post_cts: 1409 leaf cells joined the regions of their registers
    PASS  slack        48 of 48 items passed, 94 s
    PASS  clocks       16 of 16 items passed, 148 s
    PASS  electrical   19 of 19 items passed, 170 s

What failed or was not checked
------------------------------

- The skew bound of 0.3 ns is not met as a limit. It keeps the tree builder from skewing on purpose, but
  the builder's log gives 0.85 ns of skew for the built tree and accepts it, and the routed registers
  spread over 0.60 ns at the slow corner. What remains is the coarse balance of gated against ungated
  branches, the farthest branches of the deskew strip, and the lanes.
- The lanes' core registers come 0.21 ns early at the slow corner, because the tree builder reaches the
  lane pins earlier than their Liberty latency asks (run 15: 0.18 ns). One ``sg13g2_buf_4`` ahead of each
  lane's ``core_clk`` pin balanced them in builds 9 and 10 (2.36 ns in the lanes against 2.38 ns at the
  top, and 0.51 ns of skew, at the slow corner), but build 10's routed layout then missed
  recovery by 0.29 ns at the slow corner, from ``u_control.u_registers.control[0]`` through some 40 slew
  buffers to ``u_deskew.u_train.previous[3][0]``. That soft-reset path is not repaired by the flow, whose
  timing leaves recovery out, and its margin went from +1.02 ns (run 15) and +1.19 ns (build 8) to -0.29
  ns between layouts. We left the lane buffers out until the reset path has margin of its own.
- On run 15's floorplan, global routing ended with 1,150 tracks over the adjusted capacity on 638 gcell
  edges, nearly all on vertical edges of the east strip by the DAC pads (x 1,250 to 1,400 um, y 1,400 to
  1,600 um). That is the strip that run 19 replaced by the playout gap, and on the new floorplan the tree
  leaves no overflow (below).
- The routing check's only open item is the one listed in ``signoff/pending`` (signal ports on the bond
  pads' TopMetal2). Equivalence, gate-level simulation, power, IR drop, DRC and LVS were not run on this
  layout. The 664 gate copies change the netlist, so ``equiv`` and ``rtl`` must see them.
- ``ref_clk`` reaches its registers 2.69 ns after its pad on average (run 15: 2.40 ns), and ``dac_clk``
  1.84 ns (1.60 ns). Their trees are built under the same skew bound and their leaf buffers now move into
  the return and DAC regions; which of the two costs the time was not traced. Both clocks' port registers
  stay within 0.04 ns of their mean at the slow corner. ``ref_clk`` still crosses the die twice
  through its clock mux in the control strip.
- The lane clocks now pass one buffer of the tree builder (two for ``lane0_clk``) before their lane pins,
  where the inverter pairs that ``post_cts.tcl`` removes used to be, so their pins are reached 0.59 to
  0.82 ns after the pad at the slow corner instead of 0.42 to 0.46 ns. Removing the buffers (build 6)
  made the pad drive the wire alone and missed hold at ``lane0_d[4]`` in shift mode, so they stay.
- The SRAM pair buffers take 0.73 ns, since they are fed over the column's long wire. A ``buf_16`` trunk
  gained only 0.1 ns and was dropped.
- Power was read only from the final step's report: 27.0 mW against 25.6 mW in run 15, at the flow's
  default activity.

On the run 19 floorplan
-----------------------

The builds above ran on a copy of run 15's placed database. The same scripts then ran in the main build on
the run 19 floorplan (commit e130822 and the changes named), from the tree step to the GDS:

======  ==================================================  =========  ==========  ==========  ==========
run     change                                              overflow   tree step   routed      routed
                                                            (tracks)   func setup  func setup  func hold
                                                                       slow (ns)   slow (ns)   fast (ns)
======  ==================================================  =========  ==========  ==========  ==========
19g     run 19's tree                                       0          not kept    +1.415      +0.072
20      this run's tree                                     1          +0.950      +1.433      +0.063
20b     the framer region faces the gap                     1          +0.354      +1.413      +0.058
20c     every layer at the platform's 0.05                  1          +0.354      +1.413      +0.058
20d     Metal2 and Metal4 at 0.0                            0          +0.354      +1.413      +0.058
======  ==================================================  =========  ==========  ==========  ==========

The overflow column is what the router's repairs after global routing left. In run 20 it sat beside the
framer at the corner of the lowest SRAM above the gap (x 813 to 819 um, y 1,638 um), so the framer region
was centred on the gap instead of on the deskew unit. In 20b and 20c it sat at the SRAM column's east
edge where the strip meets the gap (x 1,247 to 1,254 um, y 1,625 to 1,632 um). The setup figure at the
tree step fell in 20b and came back after routing, and it was not traced further. The tree adds clock nets (627 gate copies, 1,538 gates placed
at their registers, 1,563 leaf cells moved into regions in 20d), so the gap's edges filled up. The strips
are sized on the upright layers, and the column's edge cuts into the strip's first gcells, so Metal2 and
Metal4 now keep all their tracks, with the reason in ``flow/lrx_chip/pre_global_route.tcl``. Detailed
routing ended with no violation in each run. The tree's figures on this floorplan come from the whole
sign-off run of the closure (run 22).

