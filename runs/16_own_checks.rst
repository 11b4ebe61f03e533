Run 16: the project's own checks on the final layouts
=====================================================

The checks that stand beside sign-off were run on both levels' final netlists and extracted parasitics, as
the whole sign-off runs 13 and 15 wrote them (``make -f flow/flow.mk own-checks`` and
``make -f flow/flow.mk scan-sim SCAN_SIM_STAGE=6_final`` at commit 213c3e2). Every check passes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, chip with its four lanes, setup / hold WNS
     - func slow +0.595 / +0.156 ns, fast +0.740 / +0.083 ns; shift and capture slow +4.122 / +0.156 ns,
       fast +4.566 / +0.039 ns
   * - Outputs known after the minimum reset (four-state netlist simulation)
     - lane outputs known from 200 ns after release, chip outputs and lane status from 250 ns
   * - Latency on the chip's final netlist (``test=workload``, lanes as RTL)
     - 9 core cycles, bound 12, BENCH PASS
   * - Clock insertion and skew at port registers
     - listed per level, clock and corner in ``build/own_checks/port_clocks``
   * - Static IR drop, chip and lane added
     - VDD 0.148 %, VSS 0.126 %, limit 3 %
   * - Scan shift through every chain
     - the lane's chain of 287 flops and the chip's 16 chains of 518 to 528 flops all shift random data
       unchanged

Capture mode (the second review's case C5: test_mode at 1, scan_en at 0, every domain on ``core_clk`` at
40 ns, no asynchronous groups) first missed hold by 2.21 ns at the slow corner and 0.69 ns at the fast one.
Every miss was a lane data pad, timed against its lane clock, into a chain head's scan input. The capture
constraints now drive the lane data pads in the tester's ``core_clk`` window, as shift mode does, and bound
the lane-clock paths without a hold check, since the lane clocks only time the lane views' own pins. The
functional paths between domains, which this mode exists to check, showed no miss at either corner.

Not covered: the typical corner in flat timing, slew and capacitance in flat timing (sign-off judges them
per level), soft resets in the four-state simulation, and capture itself in the scan simulation, which
only shifts.
