Run 13: whole sign-off of the lane
==================================

The routed lane of run 11 (``make -f flow/flow.mk lane-final``) was signed off whole with
``signoff run signoff/lrx_lane.toml --record`` at commit cf1dc2b, which brought the bench's power-up
change. The verdict is ``SIGNOFF PASS lrx_lane: 27 passed``, and the run wrote the lane's rows of
``runs/signoff.csv``.

Three things had to change between the first whole runs of record 11 and this one. The configuration
now lists the elastic buffer's crossings (Gray pointers and the lock flag through synchronizers, the
reset request, and the FIFO words as qualified data), the scan output's budget follows its constraints
(0 to 3 ns), and the bench starts from a power-up in which the SPI slave's clears see an edge. Before
that change gatesim failed ``test=spi`` and ``test=skew`` from random starts, because the flop models
clear only on an edge and the SPI clears were held from time zero.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack, func, slow / typ / fast
     - setup +1.972 / +2.263 / +2.430 ns, hold +0.331 / +0.182 / +0.093 ns
   * - slack, shift, slow / typ / fast
     - setup +8.509 / +8.976 / +9.234 ns, hold +0.331 / +0.182 / +0.093 ns
   * - drc, lvs, routing, antenna
     - 0 markers (862 KLayout rules), 0 opens, 0 shorts, 0 router violations, 0 antenna faults
   * - ir
     - VDD 0.0185 % (0.222 mV), VSS 0.0159 %, against the lane's share of 1 %
   * - power
     - 1.181 mW on ``test=workload`` at the typical corner, 100 % of 5,645 pins annotated
   * - mutants
     - 28 of 30 (93.3 %), control 18 of 20 (90 %)
   * - coverage
     - lines 100 % (229 of 229), branches 99.1 % (113 of 114)
   * - size, area
     - 1,282 cells at synthesis, cell area 29,101 um2 on a 119.5 x 464.9 um die

Excerpt of the report::

    PASS  slack        42 of 42 items passed, 5 s
    PASS  lvs          9 of 9 items passed, 33 s
    PASS  drc          3 of 3 items passed, 46 s
    PASS  gatesim      24 of 24 items passed, 60 s
    PASS  ir           2 of 2 items passed, 63 s
    PASS  mutants      2 of 2 items passed, 162 s
    SIGNOFF PASS lrx_lane: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

Left unchecked: the kit's density rules (not asked of the lane), and shift-mode timing across the lane's
edge, which its functional Liberty views cannot carry; the project's flat timing covers that at the chip.
The surviving mutants are a clock inverted at the shift mux (the lane captures both edges, so only the
character boundary moves), two lost resets that the next clock edge hides, and the comma counter's clear
value.
