Run 54: the flow's final report against sign-off
================================================

Release 4.0 closes the chip at 150 MHz on the flow's final report, so that report has to agree with
sign-off. Run 47 left three functional port classes at the slow corner 54 to 57 ps pessimistic, with the
flow's extraction equal to sign-off's. This record compares the two on run 52's chip at 7.5 ns and on
run 54's chip at 6.667 ns. Sign-off's figures for run 52 are that run's own. For run 54 they come from
``signoff run signoff/lrx_chip_150.toml --only timing`` on a copy of its build (all eight timing checks
passed, setup +0.675 ns and hold +0.136 ns, 1 min 47 s).

Cause
-----

The chip's final report timed the flow's extraction in the router's timer. Read on the same DEF, the same
SPEF and the same constraints, the router's timer and OpenROAD's differ only in the clock reconvergence
pessimism that they credit on paths where one tree feeds both the launching register and the forwarded
clock's output. On run 54's chip at the slow corner::

    router    dac_frame hold     -0.1275   14.0876   clock reconvergence pessimism    1.5285   slack (MET)
    OpenROAD  dac_frame hold     -0.1847   14.0306   clock reconvergence pessimism    1.5854   slack (MET)
    router    ret_d[0] setup      0.1725   17.9468   clock reconvergence pessimism    6.3958   slack (MET)
    OpenROAD  ret_d[0] setup      0.2297   18.0003   clock reconvergence pessimism    6.4490   slack (MET)

The 57 ps gap shows at the DAC and return ports and at the lockup latches, whose launching clock passes
the same shared tree. At the fast corner it is about 21 ps. We did not trace why the router's timer
credits less.

Fix
---

The final report now runs in OpenROAD (``flow/lrx_chip/final_timing.tcl``), on the final DEF and the
flow's own extraction scaled to each corner, one session per mode and corner as before. It gives the worst
slack of each class over every endpoint: register setup and hold, latch setup, recovery, removal, and setup
and hold at the DAC, return and SPI ports. ``chip-final`` runs it, and ``make -f flow/flow.mk
chip-final-report`` runs it again on a routed chip as it stands. ``make -f flow/flow.mk
chip-report-against-signoff REPORT_SIGNOFF=DIR`` compares it, class by class, with sign-off's endpoints in
``DIR/timing/MODE/CORNER/sta.tsv``, which must give report.json's own worst slack of each item. It fails on
a class over 50 ps, a class or a mode and corner found on one side only, a core period that differs, or an
unreadable line. ``release-checks`` runs it against the 150 MHz chip sign-off. The stage reports after the
clock tree and global routing stay in the router.

Results
-------

Worst slack in ns, run 52 at 7.5 ns in the first three columns and run 54 at 6.667 ns in the last three.
The column "router" is the same script run in the router's timer on the same files.
The table holds every class that the router reads more than 8 ps away from sign-off in either build. Every
other class agrees within 8 ps in the router, and every class within 0.5 ps in OpenROAD, in both modes
at both corners.

=====  ======  =================  ========  ======  ========  ========  ======  ========
mode   corner  class              sign-off  router  OpenROAD  sign-off  router  OpenROAD
=====  ======  =================  ========  ======  ========  ========  ======  ========
func   slow    latch setup        3.335     3.278   3.335     2.918     2.861   2.918
func   slow    removal            0.956     0.980   0.956     0.984     0.984   0.984
func   slow    DAC port setup     1.149     1.108   1.149     1.142     1.093   1.142
func   slow    DAC port hold      1.550     1.493   1.550     1.585     1.529   1.585
func   slow    return port setup  6.641     6.587   6.641     6.429     6.376   6.429
func   slow    return port hold   6.602     6.545   6.602     6.666     6.608   6.666
func   fast    latch setup        3.445     3.424   3.445     3.029     3.008   3.029
func   fast    DAC port setup     0.659     0.643   0.659     0.675     0.656   0.675
func   fast    DAC port hold      3.035     3.014   3.035     3.033     3.012   3.033
func   fast    return port setup  6.130     6.110   6.130     6.046     6.025   6.046
func   fast    return port hold   7.720     7.700   7.720     7.755     7.735   7.755
shift  slow    latch setup        19.585    19.528  19.585    19.585    19.527  19.585
shift  fast    latch setup        19.695    19.674  19.695    19.695    19.675  19.695
=====  ======  =================  ========  ======  ========  ========  ======  ========

In the router the comparison fails on five classes in each build, all at the slow corner (latch setup
in both modes, DAC port hold, and return port setup and hold). In OpenROAD it passes all 44 classes in
each.

What was checked and what was not
---------------------------------

The comparison was seen to fail on the router's report of each build (above) and on four bad inputs
made from run 52's report: a figure written ``1,550`` (unparsed line), the return port hold of shift mode
at the fast corner taken out (a class on one side only), the core period changed to 6.667 ns against
sign-off's 7.5, and a sign-off folder that holds report.json but no ``sta.tsv``.

The typical corner is not compared, since the flow does not report it. The chip's sign-off times
functional and shift mode only, and the flow's final report does the same, so capture mode is not in the
comparison. The stage reports after the clock tree and global routing keep the router's pessimism on
the forwarded-clock paths. The chip's layout was not changed, and ``chip-final`` itself was not run
again. The report was run with ``chip-final-report`` on copies of the two builds.
