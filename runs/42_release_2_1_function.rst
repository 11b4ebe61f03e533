Run 42: release 2.1 function
============================

Release 2.1 adds the sample format select, CONTROL bit 3 (``offset_binary``), as a patch of ``rtl/``
and a patch of the testbench in ``eco/``. This run shows the patched testbench failing on release
2.0's RTL, then passing with the RTL patch in the function checks of the ECO's sign-off configuration
(lrx_chip-meco). The layout side of the ECO is not part of it. Every command ran from the worktree
root, pinned to four cores with ``taskset``, with the testbench patch of commit 20249b5 and the RTL
patch of 7a0fa23.

Release 2.0's RTL
-----------------

The patched testbench was first run against the unpatched RTL. ``make -f eco/meco.mk meco-sources``
wrote the patched copies, and a design description outside the project named release 2.0's
``rtl/`` files with the patched bench files from ``build/meco_src/tb``. It was then run with
``signoff run CONFIG --only design,bench`` on a copy of ``signoff/lrx_chip_meco.toml`` that named
that description. Three of the twelve runs failed::

    FAIL  bench        19 of 22 items passed, 30 s
            fail run/test=workload: BENCH FAIL, after: MISMATCH at 84205.5 ns: DAC pins still in two's complement four dac_clk edges after CONTROL bit 3 was written
            fail run/test=resets: BENCH FAIL, after: MISMATCH at 109636.3 ns: DAC pins still in two's complement four dac_clk edges after CONTROL bit 3 was written
            fail run/test=spi: BENCH FAIL, after: MISMATCH at 6801.0 ns: CONTROL 0004 after the first write after rst_n

The run logs give the rest of each failure, for example from test=resets and test=spi::

    MISMATCH at 109758.4 ns: DAC pins 0000 0 during play_reset in offset binary
    MISMATCH at 116491.7 ns: CONTROL 0000 after play_reset
    MISMATCH at 43101.0 ns: CONTROL all resets but link_reset, offset binary reads 246 (0x00f6), expected 254 to 254
    MISMATCH at 181714.3 ns: CONTROL written in the first frame after CONTROL 0001 reads 4 (0x0004), expected 12 to 12

test=workload failed 9 checks, test=resets 35 and test=spi 13. The nine runs that never set bit 3
passed. Release 2.0 drops bit 3 on every write, so it reads 0, the port keeps two's complement and
rests at 0x0000.

Release 2.1's RTL
-----------------

``make -f eco/meco.mk meco-sources``, then
``signoff run signoff/lrx_chip_meco.toml --only lock,design,bench,coverage,mutants --out build/so_meco_function``
took 5 min 10 s of wall time and gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        22 of 22 items passed, 69 s
    PASS  coverage     3 of 3 items passed, 89 s
    PASS  mutants      2 of 2 items passed, 310 s
    figures: bench_latency_cycles=9 bench_msps=90.01
    SIGNOFF PARTIAL lrx_chip-meco (not signed off): 5 passed; not run: gatesim, size, equiv, ...

==========================  ==========================  ==========================
figure                      release 2.0 (lrx_chip)      release 2.1 (lrx_chip-meco)
==========================  ==========================  ==========================
bench runs passing          12 of 12                    12 of 12
simulated time, all runs    9.6 s                       13.1 s
throughput, MSPS            90.01                       90.01
latency, core cycles        9                           9
coverage, lines             not run                     99.19% (1468 of 1480)
coverage, branches          not run                     98.27% (624 of 635)
mutants, all modules        not run                     29 of 30
mutants, control logic      not run                     18 of 20
==========================  ==========================  ==========================

The release 2.0 column is ``signoff run signoff/lrx_chip.toml --only lock,design,bench`` in the same
session, on ``rtl/`` and ``tb/``. The workload run printed ``format changes: 5 at the pins, 4 inside a
packet``, and its stream ran in offset binary. The survivors are release 2.0's chip mutants 25, 103
and 108, in the width status crossing, the deskew column and the framer, which the unit benches
answer (design review D15). No mutant of this draw fell in the new logic. The uncovered lines and
branches are release 2.0's, and both arms of the bit 15 mux are reached.

Hand-made faults
----------------

Since the draw left the new logic alone, three copies of the patched RTL were given a fault by hand,
each under ``build/`` with a design description naming it, and run with test=workload, test=resets
and test=spi through the same bench check. The bench failed each one.

=================================================  ===========================  =================================================
fault                                              runs that failed             first failing line
=================================================  ===========================  =================================================
select without the test_mode gate                  test=resets                  DAC pins ea19 with test_mode high, two's
                                                                                complement 6a19
synchronizer cleared by dac_rst_n, not by          workload, resets, spi        DAC pins still in two's complement four dac_clk
dac_count_rst_n                                                                 edges after CONTROL bit 3 was written
select taken from the core-domain bit, without     workload, resets, spi        DAC pins changed to 8000 0 away from a rising
the synchronizer                                                                dac_clk edge
=================================================  ===========================  =================================================

Another draw
------------

As a probe, ``signoff run signoff/lrx_chip_meco.toml --only mutants --seed 1`` drew 30 and 20 other
mutants. It failed the first bar, and ``signoff run signoff/lrx_chip.toml --only mutants --seed 1``
on release 2.0 gave the same draw and the same verdict::

    FAIL  mutants      1 of 2 items passed, 401 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)

The control bar passed with 17 of 20. Both runs left the same nine survivors, all in release 2.0's
logic: the deskew FIFO's nearly-full level, bit 14 of a counter's saturation, the latency monitor's
start, the answer queue read side's reset select, the width status crossing's compare, the deskew's
realign event, the DAC output's packet flag, the training hold time's reset and the deskew column's
held count. Neither draw put a mutant in the format select. These survivors stand against the
release 2.0 testbench and were not answered here.

CI
--

``scripts/ci.py`` gained three steps after the chip's mutants and coverage: ``meco-sources``, then
lrx_chip-meco with ``--only lock,design,bench`` and with ``--only mutants,coverage``. Run alone with
``python3 scripts/ci.py "ECO sources" "ECO function" "ECO mutants and coverage"``, they took 0 s,
36 s and 299 s (5 min 35 s together). The whole CI (``make ci``) then passed all 11 steps in 17 min
16 s on four cores:

==============================  ========
step                            time
==============================  ========
lane function                   31 s
chip function                   31 s
lane mutants and coverage       155 s
chip mutants and coverage       275 s
ECO sources                     0 s
ECO function                    28 s
ECO mutants and coverage        267 s
unit benches                    160 s
flow to global placement        87 s
chip signal layers              0 s
bond list                       0 s
==============================  ========

The ECO's steps add 4 min 55 s, and on four cores the CI keeps 2 min 44 s of its 20 minutes.

What was not run
----------------

The bench on the ECO's netlists (gatesim), the crossing check and the rest of lrx_chip-meco's
sign-off need the ECO's layout and were not run.
