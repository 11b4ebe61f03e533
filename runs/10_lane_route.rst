Run 10: the lane routed to GDS
==============================

The lane now goes on from detailed placement through the clock tree, routing and the final database to a GDS,
with ``make -f flow/flow.mk lane-final`` and then ``make -f flow/flow.mk lane-handoff``, which writes the
abstract, the GDS and one Liberty file a corner from the routed database. The build was at commit 1390577,
before the scan chains were stitched, with four threads. The whole flow from synthesis to the views took
about 30 s.

Each data pin's input buffer, its rising-edge and falling-edge capture registers and their tie cells are
moved into one row beside the pin before the tree is built. Placement had pulled all ten registers to the top
of the lane, next to the comma logic, which left up to 380 um of wire on the pin of ``lane_d[4]``. The clock
mux goes beside the ``lane_clk`` pin. The tree keeps the fanout limit of 8 at its leaves. After the tree the
functional constraints are read again with ``::clock_tree_built`` set, so the port delays count from the mean
clock arrival, and setup and hold are repaired at the slow and fast corners together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``lane_clk`` tree, estimate after the tree
     - 248 sinks, 43 cells, latency 0.55 to 0.63 ns, skew 79 ps
   * - ``core_clk`` tree, estimate after the tree
     - 40 sinks, 13 cells
   * - Hold repair after the tree
     - 10 capture registers at -0.153 ns, 5 hold buffers
   * - Detailed routing
     - 44 violations after the first pass, 0 after the third
   * - Antenna violations after global and detailed routing
     - 0, 0
   * - Wire on Metal2, Metal3, Metal4
     - 17,715 um, 19,184 um, 14,473 um

The whole sign-off was then run once (``signoff run signoff/lrx_lane.toml --out build/lane_signoff/full``).
Every layout check passed::

    PASS  antenna      1 of 1 items passed, 3 s
    PASS  slack        42 of 42 items passed, 7 s
    PASS  electrical   19 of 19 items passed, 7 s
    PASS  clocks       13 of 13 items passed, 11 s
    PASS  routing      6 of 6 items passed, 50 s
    PASS  lvs          9 of 9 items passed, 57 s
    PASS  drc          3 of 3 items passed, 88 s
    PASS  ir           2 of 2 items passed, 100 s
    figures: ... cell_area_um2=29045 wire_length_um=51373 power_mw=1.1685 period_ns=7.5 setup_slack_ns=1.9847
    hold_slack_ns=0.13912

The worst setup slack was +1.985 ns (functional mode, slow corner) and the worst hold slack +0.139 ns (fast
corner). The static drop was 0.27 mV on either rail (0.02%, against the lane's 1% share).

The verdict was SIGNOFF FAIL on items that are not the layout's. ``structure`` found ``scan_out`` constant and
``scan_in`` unread, because the chain was not stitched yet. ``equiv`` and ``rtl`` found every scan flop's next
state different, and ``crossings`` found the elastic buffer's crossings unlisted, since the configuration has
no ``[[inserted]]`` or ``[[crossing]]`` entries. ``gatesim`` failed the ``spi`` and ``skew`` tests from a random
start in the chip's SPI checks, ``mutants`` caught 76.7% against 85%, and ``record`` found no row in
``runs/signoff.csv``. Run 11 follows with the chain stitched.

The logs of this run's flow steps were overwritten by run 11, so the global-routing overflow is not kept.
