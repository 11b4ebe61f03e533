Run 05: the reset bound and region sizing
=========================================

After run 04 two settings changed, and both levels were rebuilt with ``make -f flow/flow.mk ci-flow`` and
``make -f flow/flow.mk flow-place`` at commit a794fbe.

Regions. In run 04 the unit regions, sized at 60% of their synthesized area, came out at 69 to 71% after
placement, near the check's 75% limit, because scan flops and repair add about a fifth. They are now sized
for that growth and read 54 to 59% (deskew 59.1%).

Reset bound. With the regions resized, detailed placement ended at -0.410 ns on one path: the chip reset's
5 ns bound into ``u_return.u_transmitter._0827_/A1``, a deselected input of a reset synchronizer's
test-mode bypass mux, reached through a chain of 35 slew buffers across the die. The reset asserts every
domain through the synchronizers' clears, so its paths reach every clear pin in the chip, and the repair
cannot build a tree of 5,400 clear pins over 2.9 mm within 5 ns. Naming only the clear pins as ends made
sign-off's early check fail (``port_hold``: an asynchronous input must be bounded on all its paths), so the
bound stays on every path from ``rst_n`` and ``rst_req_n`` and is now 15 ns, two core periods, which is well
inside the 100 ns minimum reset pulse.

.. list-table::
   :header-rows: 1

   * - Chip, detailed placement
     - Run 04
     - Regions for growth, 5 ns bound
     - Run 05
   * - Setup WNS (ns)
     - +0.071
     - -0.410
     - +1.300
   * - Setup TNS (ns)
     - 0
     - -0.410
     - 0
   * - Worst path
     - reset bound, return lane
     - reset bound, return lane
     - SRAM read into the bank read register
   * - Deskew region utilization
     - 70.7%
     - 59.1%
     - 59.1%

At global placement the worst core-clock path is now ``u_path.u_framer.end_overlength`` to
``u_path.u_accept.ev_discarded`` (-0.79 ns, 8 cells), which detailed placement and repair close. The lane is
unchanged at +1.99 ns.

Run 06 then gave the framer and accept unit a region of their own, 60 um wide, between the deskew region and
the SRAM column and centred on the lanes' middle, as the plan's data flow places them (commit 4200c7c). The worst
core-clock path at global placement went from -0.785 to +0.835 ns; detailed placement ends at +1.277 ns,
again on the SRAM read.
