Runs 48 to 52: release 3.0, power recovery
==========================================

Release 3.0 is a new set of base layers. It builds the format select from ``rtl/`` and brings the chip's
power less the pads from run 45's 32.28 mW to at most 27.4 mW over ``test=workload`` at the typical
corner. Runs 46 and 47 measured where the power went and built the layout's levers. This record gives
the runs that put the levers together and signed them off:

- run 48, the first build of main's RTL (coarse gates on the deskew, converter and answer FIFOs) with
  run 47's flow at 6aa85a5, through ``make signoff`` in a development folder, four threads and six in the
  router;
- run 49, the same folder after the RTL's lane entry gates, the split of long two-pin nets and the
  downsizing stage, through the chip's final stage and the crosstalk check;
- run 50, the same folder with a buffer behind every clock gate and the crosstalk repair stage, with whole
  sign-offs of both levels and ``--record``, and the own checks;
- run 51, ``make signoff`` of f6f25b9 on a clean clone beside the lock with an empty build folder and an
  empty HOME, with the release runs and ``make handoff``, which all passed, and the kit's extra DRC rules
  on the chip, which failed on the TopMetal2 fill;
- run 52, the same for db49cea, whose metal fill leaves the TopMetal layers to the kit's fill script.

Run 48: the levers together
---------------------------

Sign-off passed the lane and failed the chip on three checks::

    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_control.u_registers.g_counter[15]
            .g_single.u_counter.clockgate$_1_drive/X 9 (at most 8)
    FAIL  crossings    14 of 15 items passed
            fail unlisted/func: 1 crossings with no [[crossing]] entry: u_control.u_registers.control[3]
            (core_clk) to u_path.u_dac_out.u_format_sync.stage_first (dac_clk)
    FAIL  record       13 of 17 items passed

The buffer behind one counter's gate drove its eight registers and a scan lockup latch. The gated-leaf
step now counts every clock pin, and a gate of more than eight keeps the builder's subtree (e7d0880).
The format select's crossing had stood in the ECO chip's configuration only, and now stands in the chip's
(6129021). The record failed on release 2.1's figures, as it must after a change that moves them.

Power passed its own check already: 85.73 mW in all, 24.50 mW less the pads. The own crosstalk check
failed on one clear net at 0.310 of the supply (slow) and 0.313 (fast), a ``buf_4`` of the timing repair
on a reset tree's net. Run 47's size rule after global routing grows such drivers since ccef550. The core
clock's mean insertion was 2.395 ns at the slow corner, 5 ps inside the plan's 2.4 ns, with the coarse
gates in and run 47's first size rule.

Run 49: gated leaves and long nets
----------------------------------

Run 47's last build had left a 309 um reset trunk net at 0.323 of the supply behind a ``buf_16``, its
route doubled back over twice its span. After global routing, every two-pin clear, scan enable and
test-mode net behind a ``buf_16`` that still spans over 300 um now gets a second ``buf_16`` halfway
along (``split_long_nets``, 14 nets here). A first version split tree nets of several sinks too, which
left the far sinks spread as widely behind the new buffer (542 um on one link reset net), so it was
limited to two-pin nets before the run.

The crosstalk check then failed at the slow corner on a gated leaf driven straight by its gate::

    glitch  classes  hold_kohm  total_ff  coupling_ff  driver (cell)                                  net
    0.307   clock    6.277      11.7      5.0          u_path.u_buffer.clockgate$_81_copy6/GCLK       u_path.u_buffer._0338__copy6
                                                       (sg13g2_slgcp_1)

That is design review P3's case. The gate holds its output through 6.3 kohm, so a leaf of only 12 fF
with 5 fF of coupling to a scan enable net passes the bound. Every gate now drives its registers through
a buffer beside it (``LRX_GATED_BUFFER_EVERY``), grown where the edge needs it as before, so the gate's
own net is a few um long. Of 928 gates, 91 took a ``buf_1``, 828 a ``buf_2`` and 9 a ``buf_4``.

Run 50: crosstalk repair and sign-off
-------------------------------------

With the buffers in, the gated leaves left the top of the list, but five other nets came out over the
bound at the fast corner, up to 0.332 on a scan enable net of 285 fF. These are the widest nets of the
trees, already on the wide rule behind a ``buf_16``, and which of them pass 0.3 moves with each routing
(0.242 for the same net in run 49). A stage after downsizing (``chip-crosstalk-repair``) now measures
the routed chip, routes again every net over 0.28 at either corner on the wide rule at five times the
spacing, up to three rounds, and fails unless the last measure passes::

    crosstalk_repair: round 1: FAIL, lrx_chip fast: 5 nets over 0.30 of VDD, worst 0.332 on lrx_scan_en_level2_31_out
    crosstalk_repair: 9 nets routed again, 1 of them newly on the wide rule at five times the spacing
    crosstalk_repair: round 2: FAIL, lrx_chip fast: 2 nets over 0.30 of VDD, worst 0.312 on lrx_scan_en_level2_31_out
    crosstalk_repair: round 3: PASS lrx_chip fast, 5313 nets, worst 0.291 of VDD on lrx_sram_clock_trunk1
    crosstalk_repair: last: PASS lrx_chip fast, 5313 nets, worst 0.297 of VDD on lrx_reset_link_level1_19_out

The lane's sign-off first failed ``crossings``: the elastic FIFO's entries are now registers of their
own behind their gates, and the qualified crossing still named ``u_elastic_fifo.storage`` (132d516). Both
levels then signed off with ``--record``, which wrote runs/signoff.csv (0ff6de4). The own checks passed
but one: the bond list, whose positions were release 2.0's. The floorplan generator sizes the die's width
for 50% utilization at synthesis, and the lanes' entry gates took each lane from 1,283 to 1,008 cells, so
the die is 1,690 um wide, 20 um narrower than release 2.0's 1,710 um. The height, the pad order on every
side and the 30 spare sets are unchanged. The bond list was rewritten from run 50's layout (f6f25b9).

Run 51: the first release build
-------------------------------

``make signoff`` of f6f25b9 on a clean clone beside the lock, with an empty build folder and an empty
HOME, took 34.0 minutes and ended with exit status 0: lrx_lane SIGNOFF PASS (28 passed) and lrx_chip
SIGNOFF PASS (31 passed, record included), and every own check passed. Its layout equals run 50's, and
so does every figure of both sign-off reports (``flow/compare_runs.py`` gives 137 figures, none moved);
the crosstalk repair took the same three rounds. Both release runs passed, and so did ``make handoff``
and ``make handoff-timing``. The kit's extra DRC rules passed on the lane and failed on the chip::

    FAIL  drc          3 of 4 items passed, 1662 s
            fail rule/TM2Fil.b: 204 of 'Min. TopMetal2:filler space = 3.00' at (1335.85, 2531.37) in lrx_chip,
            (1335.85, 2531.37) in lrx_chip, (1335.85, 2541.87) in lrx_chip and 201 more

Every marker lies at x = 1,336 um, along the core's east edge, from the bottom of the core to its top.
The chip's metal fill in the database had TopMetal1 and TopMetal2 fill over the core, by the platform's
rules, and the kit's fill script then filled the TopMetal layers over the rest of the die without
keeping 3 um from the database's fill. On release 2.1's 1,710 um die the two met far enough apart, and
on the 1,690 um die they do not. The database's fill now leaves the TopMetal layers to the kit's script
alone (db49cea), which reruns the final stage and the GDS.

Run 52: the release
-------------------

``make signoff`` of db49cea on a clean clone beside the lock, with an empty build folder and an empty
HOME, took 42.1 minutes, with the kit's extra DRC rules on the chip running beside its sign-off, and ended
with exit status 0. The final stage and the GDS ran again without the database's TopMetal fill; every
figure of both sign-off reports equals run 51's (137 and 125 figures, none moved), so the TopMetal fill
reaches no extracted net.

==================================  ===================================================================
check                               run 52
==================================  ===================================================================
lrx_lane sign-off                   SIGNOFF PASS (28 passed, record included)
lrx_chip sign-off                   SIGNOFF PASS (31 passed, record included)
release runs, own --out each        lrx_lane SIGNOFF PASS (28); lrx_chip SIGNOFF PASS (31)
kit's extra DRC rules               chip PASS (35 minutes, lanes as black boxes); lane PASS (density not
                                    checked, sign-off's note)
flat timing                         pass in func, shift and capture at both corners
outputs after reset, latency        RESET X PASS at both levels; 9 core cycles on the final netlist
port clocks, clock tree, IR sum     pass; core_clk 2.311 ns mean, 0.300 ns skew; VDD 0.094%, VSS 0.121%
scan shift                          16 chip chains and the lane's chain, 0 failures
bond list, signal layers            pass (1,690 x 2,920 um die)
utilization                         62.7% chip, 60.6% lane
crosstalk                           lane 0.207 / 0.199, chip 0.279 / 0.297 (slow / fast)
data and tree transition            chip 0.738 ns, lane 0.441 ns; trees 0.389 ns
power target                        pass: 85.599 mW, pads 61.236 mW, 24.364 mW less the pads
``make handoff``                    HANDOFF CHECK PASS; ``make handoff-timing RUN=51`` HANDOFF TIMING PASS
==================================  ===================================================================

Power by class on run 52's layout from the flow's report (``make -f flow/flow.mk chip-power``, which
reads 24.09 mW less the pads where sign-off reads 24.36 mW; run 51's gave the same), against run 46's
breakdown of run 45, mW:

================================  ==========  ==========  =================
class                             run 45      run 52      toggles a cycle
================================  ==========  ==========  =================
clock trunk and distribution      10.164      4.840       1.675
clock gates, clock pins           3.582       1.259       1.016
gated branches                    0.546       0.952       0.150
SRAM clock feed                   0.448       0.475       2.000
ungated registers                 4.806       4.750       1.611
gated registers                   5.305       5.228       0.068
logic                             2.541       2.312       0.037
SRAMs                             0.261       0.255
lanes (4 x the lane's own run)    4.631       4.013
================================  ==========  ==========  =================

The trunk and the gates' clock pins fell from 13.75 to 6.10 mW. The coarse gates stop the deskew FIFOs'
subtrees in 69% of the cycles, and the 17 gate copies that remain, against 635, take their clock pins
with them. The gated branches rose by 0.41 mW, since a buffer now stands behind every gate. The
registers hardly moved, because lever 4 was not built. Each lane on the chip workload takes 1.009, 1.046,
1.006 and 1.047 mW (lanes 0 to 3, ``make -f flow/flow.mk lane-power``), against 1.003 mW in the lane's
own run that sign-off counts four times (design review P4); the low-byte lanes 1 and 3 take more, as in
run 46.

Against run 45 (``flow/compare_runs.py``, the ECO chip ``lrx_chip-meco`` and the lane, on run 52's
reports), the figures that got worse, with their causes:

==================================  ========  ========  ===============================================
figure                              run 45    run 52    cause
==================================  ========  ========  ===============================================
setup, func, slow (ns)              0.978     0.771     SRAM read path to the bank read registers, whose
                                                        clock now comes through one buffer behind their
                                                        gate (not traced further)
hold, shift, fast (ns)              0.132     0.054     the width crossing's held register into its
                                                        ref_clk copy, timed on core_clk in shift
recovery, func, slow (ns)           2.935     2.034     split trunk nets and resized reset drivers
removal, shift, slow (ns)           4.644     3.405     the same
core_clk insertion (ns)             2.193     2.287     the coarse gates' level above the FIFOs
clock pin slew, typical (ps)        56        114       one buffer behind each gate, within 150 ps
sign-off clock skew (ns)            0.748     0.850     the same; the own report's skew is 0.300 ns
chip mutants (of 30)                29        28        new survivor 25 at the answer queue's gate
wire length (um)                    2.264e6   2.279e6   the trees' wire rules by span and the repair
lane clock latency (ns)             0.625     0.821     the entry gates on the lane's write clock
lane clock skew (ns)                0.187     0.388     the same
lane hold (ns)                      0.088     0.083     the same
lane mutants (of 30)                28        27        new survivor 6 at an entry gate
==================================  ========  ========  ===============================================

Setup at the fast corner improved from +0.554 to +0.659 ns, power from 93.52 to 85.60 mW, cell area
from 828,789 to 773,422 um2 and the die from 4,993,200 to 4,934,800 um2.

What was not run or stays open: lever 4 was tried once and not built; the downsizing stage keeps
registers out and saves under 0.1 mW; sign-off's gate simulation and mutants ran on the RTL and netlists
as configured, and the bench simulates without delays. The release notes list the open items.
