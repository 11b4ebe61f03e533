Run 47: the layout's power levers and the shift-mode report
===========================================================

Run 47 is a series of development builds of both levels in one build folder with
``make -f flow/flow.mk chip-final LANE_VIEW_STAGE=6_final THREADS=4 ROUTE_THREADS=4``. It builds three of
release 3.0's levers into the chip's layout (the gated clock's drive, the tree's sizes and wiring rules,
and downsizing after routing), prepares the flow for the coarse clock gates, and brings the flow's final
report in shift mode to sign-off's. The levers were judged first on b8ca49c's RTL, and the last build
(ccef550) carries main's RTL at 25e895a with its coarse gates. No sign-off run was made on any of them.

Shift-mode report
-----------------

The chip's final report read the router's own extraction. After the platform's RC settings, which every
router session sources, that extraction gives the cut layers 0.002 ohm where the technology LEF gives
20 ohm (4 and 2.2 ohm on the top vias), so routed resistance came out at a sixth of sign-off's on the
median net. It also gives 16% more capacitance on the median net than the kit's rules give in OpenROAD,
which is what sign-off runs. In functional mode the two errors mostly cancelled. We compared every
endpoint of run 45's chip (sign-off's ``timing/*/sta.tsv``) with a session on run 45's database, once on
the flow's extraction and once on sign-off's. On sign-off's extraction every class agreed within 3 ps,
so the gap was the extraction alone. Setting the LEF's via values in the router's extraction left gaps
up to 0.49 ns on single paths, from the extra capacitance.

The final report now extracts the final DEF in OpenROAD with the kit's rules (``final_extraction.tcl``),
which gives a SPEF equal to sign-off's, and scales its capacitance to each corner as before. Worst slack
by class on run 45's chip, in ns:

=====  ====  ==================  ========  ==========  ==========
mode   corn  class               sign-off  old report  new report
=====  ====  ==================  ========  ==========  ==========
shift  slow  setup               2.958     2.971       2.957
shift  slow  hold                0.466     0.420       0.466
shift  slow  return port setup   5.775     5.844       5.776
shift  slow  return port hold    6.287     6.226       6.287
shift  fast  recovery            4.657     4.606       4.658
shift  fast  removal             4.746     4.819       4.746
shift  fast  DAC port setup      10.559    10.670      10.559
shift  fast  return port setup   10.767    10.952      10.767
shift  fast  DAC port hold       2.541     2.443       2.541
shift  fast  return port hold    2.559     2.400       2.559
func   slow  DAC port hold       1.530     1.469       1.473
func   slow  return port setup   6.648     6.570       6.595
func   slow  return port hold    6.560     6.513       6.503
=====  ====  ==================  ========  ==========  ==========

Every shift-mode class is now within 3 ps at both corners. Three functional port classes at the slow
corner stay 54 to 57 ps pessimistic with either extraction: the router's timer credits 0.1035 ns of
clock reconvergence pessimism on the forwarded-clock paths where sign-off credits 0.1607 ns
(``dac_frame`` hold). That is a difference of the timers, which we did not trace further, and the
lockup latches' setup (19.6 ns of slack) shows the same 57 ps. ``flow-clock-tree`` reads the same
extraction now. On the router's extraction it had read core_clk's mean insertion as 4.07 ns at the slow
corner on a tree that reads 2.25 ns.

Levers at the tree
------------------

``make -f flow/flow.mk chip-clock-power`` gives the clock network's power after the tree at the typical
corner, on placement estimates and the router's own activity (clocks every cycle, gated clocks as their
enables let them). Run 46 found that the router's engine gives register clock pins half sign-off's power,
so the registers' figure is not compared. The tree and gate cells are compared on the same settings.
Builds on b8ca49c's RTL, core_clk insertion on placement estimates at the slow corner:

========================================  ==========  =====  =====  =========  ==========  ===========
build                                     network mW  gates  tree   mean (ns)  spread(ns)  clock slew,
                                                                                           typ (ns)
========================================  ==========  =====  =====  =========  ==========  ===========
main (release 2.1's tree)                 17.08       4.39   12.68  2.317      0.260       0.058
gated leaves (lever 2)                    12.33       2.54   9.80   2.258      0.333       0.124
builder's sizes alone                     10.29       2.51   7.78   2.339      0.244       0.123
sizes by span, wiring by span (lever 3)   10.63       2.52   8.10   2.331      0.275       0.124
========================================  ==========  =====  =====  =========  ==========  ===========

Lever 2 takes out the builder's inverter pair behind every leaf gate (1,858 cells) and puts a buffer
behind the gate only where the registers' edge would pass 0.18 ns at the slow corner on placement
estimates, about 0.12 ns at the typical one. 857 of 927 gates got one, nearly all ``buf_2``. The 60 um
split made 659 copies of gates, each taking the clock in every cycle, and a split at 200 um makes 16.
The gates fell from 4.39 to 2.54 mW and the tree from 12.68 to 9.80 mW. The worst register clock slew at
the typical corner is 0.119 ns on the routed chip, under sign-off's 0.15 ns (0.083 ns in run 45).

Lever 3 lets the builder's sizes stand. Release 2.0's rule grew every clock cell to size 4 and long nets
to sizes 8 and 16, which took 2.0 of the tree's 9.8 mW. Without any growth the first routed build left seven
clock nets over the crosstalk bound (worst 0.411 at the fast corner, a 611 um gated net of the SRAM
bank registers driven by a ``buf_8``), all of them long nets with weak drivers. The rule kept is by span,
on clock nets and on the reset, scan enable and test-mode trees: size 4 over 60 um, 8 over 150 um, 16 over
300 um. The wide rule now goes by span (wide over 100 um, spaced 60 to 100 um) where it covered every net
above the leaves, including the few microns from a gate to its buffer, and nets over 150 um take five
times the spacing. With three times the spacing a 174 um run of the spi_sclk mux's input beside a
test-mode net and a 391 um ref_clk net beside a scan enable trunk coupled 0.4 and 0.6 of their
capacitance. A buffer every 400 um on the builder's upper nets, tried instead, took core_clk's mean to
2.60 ns and was dropped. Applying five times the spacing to clock nets alone left 11 nets over at the fast
corner, and to nets over 300 um alone 5, against one with the rule on all nets over 150 um.

Downsizing after routing
------------------------

``chip-downsize`` (``flow/lrx_chip/downsize.tcl``) steps cells with 1.0 ns of setup slack to spare down a
size at a time, three rounds, and takes a swap back where any limit in the stage's aim breaks. It leaves
out every cell on a net under the crosstalk check, which leaves out every register, since the scan enable
reaches them all and rerouting it at a moved pin routes the whole net again. The stage then routes the
touched nets again, extracts the new layout and times it in both modes at both corners against the
router's layout. The check failed twice, as it should: first on dac_clk nets already at 0.94 ns that the
router lengthened (they are now kept clear), then on main's RTL on a bank register's Q net that the
router took up and lengthened to 0.85 ns. The stage now starts again from the router's layout keeping
clear of the nets that broke a limit, and the second attempt passed::

    downsize: attempt 2: 1047 cells downsized
    downsize_check: func slow PASS ... shift fast PASS

374 of the swaps are ``buf_2`` to ``buf_1``. Setup and hold are unchanged at every corner. The logic's
power under the router's default activity fell from 11.0 to 10.9 mW, so on the workload, where logic takes
2.3 mW, the lever is worth well under 0.1 mW.

Coarse clock gates
------------------

The split and the gate placement leave any gate that clocks other gates where placement put it, the
leaf step keeps the builder's subtree behind it, and the timing report gives the setup at the coarse
gates' enables against each gate's own clock arrival. Main's RTL has six (four deskew FIFOs, the converter
FIFO and the answer queue). Worst enable setup on the routed chip: +4.505 ns at the slow corner
(``u_return.u_coarse_gate``), +6.149 ns at the fast one.

Last build (ccef550, main's RTL)
--------------------------------

Flow report on the final extraction, ns:

=====  ======  ======  ======  ========  ========  ===========
mode   corner  setup   hold    DAC port  DAC port  coarse gate
                               setup     hold      setup
=====  ======  ======  ======  ========  ========  ===========
func   slow    1.062   0.329   1.117     1.472     4.505
func   fast    0.651   0.097   0.651     3.003     6.149
shift  slow    2.801   0.329   5.026     6.304     37.005
shift  fast    3.989   0.095   10.606    2.543     38.649
=====  ======  ======  ======  ========  ========  ===========

core_clk on the same extraction: mean 2.323 ns, skew 0.308 ns at the slow corner, lanes 2.289 ns against
2.324 ns at the top; 1,279 tree cells at the top and 946 gates. Design area 1,372,273 um2 (run 45's flow:
1,446,975). The router left no violation. ``make -f flow/flow.mk chip-power`` over the workload at the
typical corner gives 24.67 mW less the pads, counting each lane as run 45's lane report (1.158 mW), and
pads 61.19 mW. The clock classes are 7.51 mW: trunk 4.83, gate clock pins 1.26, gated branches 0.94,
SRAM feed 0.47. That figure holds the RTL's coarse gates and the lanes' entry gates too, and the lanes'
own figure was not renewed, so it is an estimate until both levels are signed off.

Crosstalk (``make -f flow/flow.mk crosstalk``): the lane passes (0.207 slow, 0.199 fast). The chip
passes at the slow corner (0.274) and fails at the fast one on one net::

    0.323  async  0.521  133.4  63.8  lrx_reset_ret_repeater614_trunk1/X (sg13g2_buf_16)
           lrx_reset_ret_repeater614_trunk1_out

It is a reset trunk stage of 309 um whose route zigzags over about twice that on Metal4 and Metal5 and
couples 48% of its capacitance to many nets, none above 0.04 of the supply. The gated leaves driven
straight by a gate reach 0.259 at worst (slow), the buffers behind gates 0.246.

What is open
------------

- Chip crosstalk at the fast corner: the reset trunk above, 0.323 against 0.3.
- No sign-off run on any build; the power figure is the flow's, with the lanes from run 45.
- Functional port classes at the slow corner are up to 57 ps pessimistic in the flow's report (timer).
- Downsizing leaves the registers out, and its gain on the workload is small.
- The reset, scan enable and test-mode trees of ``flow/tree_cells.tcl`` keep their sizes; they do not
  switch in the workload, and sign-off gives them no power.
- dac_clk's data nets reach 0.94 ns at the slow corner; the constraints hold them to the Liberty limit
  only, as the specification has it, and the downsizing stage keeps clear of them.
