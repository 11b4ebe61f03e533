Run 22: make signoff from a clean checkout
==========================================

This run closes the chip. Commit 6b40349 was cloned into an empty folder with no build folder, and
``make signoff`` rebuilt both levels from the RTL to GDS, ran both whole sign-offs and the project's own
checks, in 22.5 minutes on four threads (eight for routing). The target exited 0.

A first clean run of commit 69a369c (run 22a) gave every check but ``record`` at both levels, since
runs/signoff.csv still held run 15's figures, and ``lock`` was not applicable, because that clone had no
specification lock beside it. The figures were recorded from it (commit 8f25e4e), and run 22 was made in a
clone beside the lock. Both runs gave the same figures, apart from the bench's run time.

Sign-off lines::

    SIGNOFF PASS lrx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    PASS  slack        48 of 48 items passed, 62 s
    PASS  crossings    15 of 15 items passed, 62 s
    PASS  routing      5 of 5 items passed, 300 s
    PASS  lvs          23 of 23 items passed, 625 s
    PASS  drc          3 of 3 items passed, 845 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lrx_chip: 31 passed; not applicable: frozen, rebuilt, faults

Own checks::

    FLAT TIMING PASS  (func slow +0.802 / +0.308, fast +0.781 / +0.087 ns; capture slow +2.851 / +0.308,
                       fast +3.990 / +0.087 ns, setup / hold)
    RESET X PASS: chip outputs and lane status known from 250 ns after reset release for 3000 ns
    NETLIST LATENCY PASS  (shortest 9, longest 9, bank-conflict candidates 9 core cycles; bound 12)
    PORT CLOCKS PASS
    CLOCK TREE PASS  (core_clk slow: 1.860 / 2.227 / 3.423 ns min / mean / max, 10-11 levels)
    IR DROP SUM PASS  (VDD 0.119% + 0.020% = 0.138%, limit 3%)
    scan_shift_sim: 0 failures  (16 chip chains and the lane's chain)
    BOND LIST PASS (layout mode): 70 pads on 100 leads
    SIGNAL LAYERS PASS: no signal wiring above Metal5, 58 ports above it
    UTILIZATION 61.8% of the 2234927 um2 core (chip), 57.8% of the 50275 um2 core (lane)

Global routing left no congestion on any layer and wrote no congestion report after its repairs, and
detailed routing ended with no violation.

===============================  =====================  ==========================
figure                           run 15                 run 22
===============================  =====================  ==========================
chip verdict                     SIGNOFF OPEN (2        SIGNOFF PASS
                                 pending)
chip setup slow / fast (ns)      +0.596 / +0.759        +0.802 / +0.800
chip hold func fast (ns)         +0.083                 +0.123
chip hold shift slow / fast      +0.001 / +0.039        +0.307 / +0.108
global GatPoly density           12.74%                 16.20%
global-route overflow (tracks)   1,152 (run 12)         0
core_clk mean insertion, slow    2.78 ns                2.23 ns
core_clk skew, slow              1.08 ns                1.56 ns
chip power                       91.8 mW                90.7 mW
chip cell area                   678,324 um2            764,071 um2
===============================  =====================  ==========================

The skew grew, though the mean insertion fell. About 54 registers of the converter FIFO and playout
behind a few gated branches in the playout gap arrive up to 3.42 ns after the pad, while the other 99%
lie within 0.85 ns. That is not traced further and is listed in the release notes. The cell area grew
with the clock gate copies, the leaf buffers and the hold repair in shift mode.

Release runs
------------

On the same build, ``signoff run signoff/lrx_chip.toml --release`` and ``signoff run
signoff/lrx_lane.toml --release``, each with its own output folder, gave::

    SIGNOFF PASS lrx_chip: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS lrx_lane: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

``make handoff`` then wrote the views of both levels and ended with ``HANDOFF CHECK PASS``, and the bus
plan (7,118 crossing register pairs, each in a listed bus) and the results tables were written from this
run.
