Runs 32 to 34: functional ECO on release 1.2 (release 1.3)
===========================================================

Release 1.2 left one fault in the RTL. A reset of the converter domain alone (play_reset or link_reset
through CONTROL) took the underflow toggle from 1 back to 0, and the register file counted that change
as an underflow (design review D16). The fix gives the toggle a converter-domain reset synchronizer of
its own, fed by ``rst_n`` alone (commit c802a30). We put it into release 1.2's routed chip by a scripted
functional ECO rather than a new layout, and in the same ECO added repeaters to the trunks that stayed
over the crosstalk bound. Run 32 is the ECO's development on one build. Runs 33 and 34 are each one
``make signoff`` from a clean clone with an empty build folder, of commits 6a65dd7 and c2ebb64. Run 33
passed, but its bus plan then showed the synchronizer's last stage one row outside the control band, so
run 34, of the fix, is the release run.

Release 1.2 rebuilt
-------------------

``rtl/`` now holds the fix, so every layout is built from a recovered copy of release 1.1's RTL:
``eco/rtl.mk`` copies ``rtl/``, takes ``eco/underflow_clear.patch`` out of the copy and checks each file
against ``eco/rtl_release_1.1.sha256``. The check was seen to fail on a changed line in ``rtl/`` (the patch
no longer comes out) and on an extra line at the end of an unpatched file (hash mismatch). Both runs
rebuilt release 1.2 exactly, and so did runs 33 and 34. The chip's ``final.def`` after the crosstalk ECO, and the lane's and release
1.1's chip ``final.def``, are byte for byte run 31's (SHA-256 of the chip after the ECO begins
``c94e338418bd``), and so is the chip's synthesized netlist.

The patch
---------

``eco/feco.mk`` first synthesizes ``rtl/`` as the chip was synthesized, with the lane as a black box.
That netlist is only sign-off's reference for the equivalence and RTL checks. The layout is not
synthesized again. ``eco/functional_eco.tcl`` then edits release 1.2's routed database:

- The synchronizer, with the register names that synthesis gives it
  (``u_control.u_clocks.u_dac_count_reset_sync.stage_first$_DFF_PN0_`` and ``stage_last``), its kit mux
  ``u_select`` and a tie cell, sits beside the converter domain's own synchronizer in the control band.
  It uses the same dac_clk leaf (``clkbuf_leaf_7``, a ``sg13g2_buf_1`` that had two sinks) and the same
  test-mode select net. The last stage, the select and the trunk's first buffer take the free sites
  nearest that synchronizer, since the last stage's output and the select are ahead of the toggle's
  clear. The band is full there, so the first stage and its tie cell sit 67 um west.
- The request is a ``sg13g2_buf_8`` on the ``rst_n`` pad's core net in the first row above the pad,
  about 370 um from the synchronizer.
- The select's output reaches the toggle's ``RESET_B``, 740 um north in the DAC region, through two
  ``sg13g2_buf_8``, the second halfway. The toggle leaves the DAC reset's leaf net.
- Scan: the two flops go ahead of the converter domain's synchronizer in chain 6, after the DAC output's
  ``pop_count[0]``, so the chain's end and its scan-out buffer stay as they were. The chain grows from 526
  to 528 flops, as long as chain 0. The chip's scan_en leaf there had eight sinks, the kit's fanout
  limit, so one of its sinks and the two new flops go behind a new ``sg13g2_buf_2`` on it.
- The three long new nets take three times the layer's spacing. With twice the spacing, the request ran
  beside the core clock's root net and added 3.6 fF to it, which moved the core clock's mean insertion by
  3 ps. At three times it adds nothing measurable.

Each new cell takes the run of filler cells nearest its target that is wide enough and lies wholly in
the target's region, or outside every region for a target outside them. Only those fillers are removed, every cell of the start is held, and the filler step
fills what is left of the run. The patch's cells landed 0.2 to 11 um from their targets but for the first stage, and the repeaters 0.5
to 41 um, the last (``play_level2_0``'s) where the channel was full at the wire's middle.

Run 33 placed the cells where they fitted best on either side of a region's edge. Its last stage landed
one row above the control band, and the bus plan (``make -f eco/feco.mk feco-bus-plan``) stopped on a
register pair that crossed a strip boundary outside every listed bus: the synchronizer's own two stages.
A cell now stays in its target's region. In that layout the last stage was 73 um from the select, and its
output, ahead of the toggle's clear, reached 0.46 of the supply in the crosstalk check, so the last stage
now takes the nearest sites and the first stage the further ones. Run 34's bus plan finds every one of
the 6,968 crossing pairs in a listed bus. Only the changed nets
are routed again, and a hold repair at the fast corner in the functional and shift modes follows, as in
the crosstalk ECO.

The fix could not be made in the metal layers alone, because the layout has no spare cells. The
specification's floorplan now places 30 sets of spare cells at the next full build (section "Floorplan").

Proof
-----

Sign-off's ``equiv`` check proves the patched netlist against the fixed RTL's synthesis, register by
register (6 of 6 items), and ``rtl`` against the RTL (7 of 7). ``gatesim`` runs the chip bench on the
patched netlist (24 of 24). The ``crossings`` check finds the new synchronizer under the reset entry that
names every ``u_*_reset_sync``. ``frozen`` holds ports, pins, pin order, outline and placement to release
1.2's routed chip, with logic and the clock tree left out since the function and the dac_clk tree's sinks
change. The unit bench ``dac_reset`` passes 8 of 8 cases on the fixed RTL and fails 4 of 8 on a copy with
the old reset (verification plan, "Converter underflow crossing").

Trunks over the crosstalk bound
-------------------------------

Release 1.2 left five nets over 0.3 of the supply at the fast corner: four reset trunks and the SRAM clock
feed's ``lrx_sram_clock_trunk2``. Try 5 of run 29 put copies of the driver at the source end. This time
each far arm goes behind a repeater of the driver's size, at the point of the routed wire halfway to the
nearest far sink. The script finds that point by walking the trunk's wire shapes from the driver's pin.

Reading the layout first showed that most of these trunks leave their clusters through the channel
between the deskew region and the SRAM column (x 760 to 830 um), where the repeaters now sit (close view
``runs/lrx_chip_feco_close_3.png``). ``play_level2_0`` reaches one leaf 660 um south of its cluster,
``play_trunk1`` is one wire that goes round an SRAM (723 um for 228 um between its ends),
``link_level2_2`` and ``link_level4_0`` fan out north and south from the driver, and trunk2 reaches the
upper SRAM pairs 1,460 um away round the column's east side and the lowest pair 910 um away round its
west side.

The first try put repeaters on the four reset trunks only. ``link_level4_0`` stayed at 0.309, since its
southern arm was left on the driver, and ``core_level2_3`` rose from 0.299 to 0.305 where the reset trunks
routed again ran beside it, while trunk2 rose from 0.370 to 0.381 beside the rerouted ``play_level2_0``.
The second try added a repeater on each arm of ``link_level4_0``, on ``core_level2_3``'s far leaf and on
trunk2's northern arm (0.350 then), and the third one on trunk2's southern arm.

=============================  ===========  ===========  =============================
net                            release 1.2  release 1.3  behind the repeaters
=============================  ===========  ===========  =============================
lrx_reset_play_level2_0_out    0.375        0.281        not a victim (see below)
lrx_reset_link_level4_0_out    0.308        0.226        0.152 north, 0.153 south
lrx_reset_play_trunk1_out      0.305        0.155        0.136
lrx_reset_link_level2_2_out    0.302        0.243        0.130
lrx_reset_core_level2_3_out    0.299        0.193        0.208
lrx_sram_clock_trunk2          0.370        0.272        0.244 north, 0.191 south
worst net                      0.375        0.293        lrx_reset_link_level3_0_out
nets over 0.3, fast / slow     5 / 2        0 / 0
=============================  ===========  ===========  =============================

Glitch as a share of the supply at the fast corner, from ``make -f eco/feco.mk crosstalk-chip-feco`` in
run 34. The repeater behind ``play_level2_0`` drives a leaf whose loads are no clear pins, so the check
does not take its net as a victim. The new nets stay low: the count-reset trunk 0.019 and 0.145, the
request 0.107, the last stage's output 0.132. The trunk2 repeaters move the SRAM clocks from 41 ps earlier
(banks 2 and 3) to 16 ps later (banks 0 and 1) at the slow corner, and up to 33 ps earlier at the fast.
In run 32, before the new nets took the wider spacing, a variant without trunk2's northern repeater gave
the same core clock mean insertion as the layout with it (2.422 ns at the slow corner), so the SRAM
feed's repeaters do not raise it.

Fill
----

Filler cells give way only where a new cell goes. Metal fill is redone only in windows round the change:
``eco/fill_windows.py`` compares the patched DEF with release 1.2's, marks 20 um tiles within 5 um of
every new wire piece and every changed cell, and keeps release 1.2's fill wherever it keeps 5 um from those
tiles. The chip's fill rules then fill each window again, 5 um inside its edges. Only Metal1 to Metal5 are
redone, since the ECO routes on Metal2 to Metal5 and places cells on Metal1. In the first run, new
TopMetal2 fill met the start's beside two windows and made shapes over the 10 um that the rule allows
(DRC TM2Fil.a1, two markers), so the TopMetal fill is now the start's whole. In run 34, 152 nets and 463
cells (fillers included) changed, 114 windows cover 0.35 mm2 (two are too narrow to fill), 382,628 of
release 1.2's 489,763 fill shapes are kept and the windows take 50,899 new ones. The Activ and GatPoly fill and the kit's metal fill
of the GDS run over the whole die as in release 1.2, and were not compared with release 1.2's.

Before and after
----------------

Sign-off of ``lrx_chip-eco`` (run 31) against ``lrx_chip-feco`` (run 34), and the project's own checks:

=======================================  ================  ================
figure                                   run 31            run 34
=======================================  ================  ================
setup, func, slow (DAC port) / internal  +1.331 / +1.517   +1.331 / +1.502
setup, func, fast (DAC port)             +0.773            +0.773
hold, func, fast                         +0.154            +0.156
hold, shift, fast                        +0.146            +0.146
recovery, func, slow                     +4.206            +4.130
removal, func, fast / shift, slow        +0.289 / +3.319   +0.289 / +3.200
DAC port skew, slow                      0.026 ns          0.024 ns
core_clk mean insertion / skew, slow     2.419 / 0.323     2.420 / 0.312
dac_clk mean insertion / skew, slow      1.663 / 0.096     1.666 / 0.047
clock slew, typical                      55 ps             89 ps
data slew, chip / lane                   0.572 / 0.445     0.572 / 0.445
IR drop VDD, chip (sign-off)             0.102%            0.092%
power                                    91.20 mW          91.26 mW
cell area                                775,888 um2       776,598 um2
crosstalk, worst (fast)                  0.375             0.293
DRC, LVS                                 clean             clean
DRC with the extra rules                 clean             clean (run 34)
=======================================  ================  ================

Figures that got worse, with their causes:

- Recovery at the slow corner, by 76 ps: the link reset's trunks pass one more buffer where a repeater
  went in. The stage was paid for out of a slack of more than 4 ns.
- Setup of the internal paths at the slow corner, by 15 ps (+1.517 to +1.502 ns, ``expected_ackid`` to
  ``packet_count``). The chip's worst setup is the DAC port's, which moved by 0.03 ps.
- Removal in shift mode at the slow corner, by 119 ps: the worst path is now the new synchronizer's own
  clear from ``rst_n``, 3.2 ns above the bar.
- Hold in shift mode at the fast corner, by 0.3 ps (+0.14625 to +0.14592 ns), on the DAC output's Gray
  pop count into the playout's synchronizer.
- dac_clk's mean insertion, by 3 ps: the count-reset trunk runs 740 um up the east strip beside the
  dac_clk trunk. Its skew fell from 0.096 to 0.047 ns.
- core_clk's mean insertion, by 1 ps (pending since release 1.2).
- The worst clock slew at the typical corner, 55 to 89 ps against a bar of 150 ps, at the new first
  stage, 67 um from its leaf buffer (``sg13g2_buf_1``), which now drives four flops.
- Power by 0.06 mW and cell area by 710 um2, for the 29 new cells.

The hold repair added 13 delay cells on paths of the start that its own estimate put under its 0.16 ns
margin (deskew input entries, bank address and write data, an answer queue synchronizer), although the
extracted worst hold before it was +0.164 ns. Sign-off's worst hold in functional mode rose from +0.154
to +0.156 ns.

ECO size (sign-off): 29 cells added (8 of the patch, 8 repeaters and 13 hold cells), none removed or moved,
12 existing hold cells resized by the hold repair, 151 nets routed again (goals 40 and 160).

The new clear in the reset report (``make -f eco/feco.mk feco-reset-report``, run 34): one pin behind two
buffers, insertion 0.28 to 0.31 ns at the slow corner and 0.12 to 0.13 ns at the fast, recovery +9.70 ns
and +10.38 ns, removal +0.95 ns and +0.36 ns. The link reset's worst recovery falls from +4.44 to +4.36 ns
at the slow corner in the same report, since its trunks pass one more buffer.

Report lines
------------

From run 34::

   SIGNOFF PASS lrx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS lrx_lane-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
   PASS  equiv        6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF PASS lrx_chip-feco: 32 passed; not applicable: rebuilt, faults
   pass  lrx_chip chain 6 lane1_d[1] -> dac_d[9]: 528 flops, 528 shift cycles, 544 of 544 bits unchanged
   crosstalk: PASS lrx_chip_feco fast, 6107 nets, worst 0.293 of VDD on lrx_reset_link_level3_0_out
   bus_plan: 6968 register pairs cross a strip boundary, each in a listed bus
   HANDOFF CHECK PASS

Not checked
-----------

No bench resets the converter domain in the middle of a packet at every phase of dac_clk, which can
still flip the toggle once (specification, "Resets"). The GDS-level fill was not compared with release
1.2's. The chip sign-off leaves the kit's extra DRC rules out, so they were run on their own on run 34's chip
(``signoff/lrx_chip_feco_extra.toml --only drc``, 26 minutes, lanes as black boxes): PASS. Run 32's first
layout failed that run's DRC on two TopMetal2 fill markers (above), and run 33's layout was not checked
with the extra rules.
