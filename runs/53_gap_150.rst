Run 53: the gap at 150 MHz and the SRAM read
=============================================

Run 53 times run 52's routed layout, sign-off's extraction, at both core grades before any change for
release 4.0, and no layout was built. ``flow/endpoint_classes.py`` runs one OpenROAD session for each period and
corner on run 52's final database and SPEFs, with the lanes by run 52's Liberty views as sign-off times
the chip, ``constraints/lrx_chip_func.sdc`` with ``LRX_CORE_PERIOD`` at 7.5 and 6.667 ns, clocks
propagated, functional mode, slow and fast corners::

    python3 flow/endpoint_classes.py --odb RUN52/signoff/lrx_chip/layout/final.odb \
        --spef 'RUN52/signoff/lrx_chip/parasitics/{corner}.spef' --sdc constraints/lrx_chip_func.sdc \
        --corner slow_1p08V_125C=LIBS --corner fast_1p32V_m40C=LIBS --period 7.5 --period 6.667 --out OUT

Each session writes every endpoint's worst path, and the script groups them by class and by unit (the
top-level instance, or the second level under ``u_path``). Before we read the groups we compared every
endpoint with sign-off's own tables: run 52's ``lrx_chip`` sign-off at 7.5 ns and the ``lrx_chip_150``
timing check (``--only timing``) of the same layout at 6.667 ns. All 36,368 endpoints at each corner and
period agree to under 1 ps (18,236 on the setup side: 15,782 setup, 2,431 recovery and 23 outputs; 18,132
on the hold side), and so do the worst slacks, +0.7705 and -0.0625 ns at the slow corner. An endpoint
that two clocks capture counts once, at its worst path. Run 45's chip read the same way, on the
constraints of its commit 92da4bd, gives sign-off's +0.9775 ns.

The script stops on a table line that it cannot parse, a missing input, a session that fails and an
endpoint that fits no class. We saw it fail on ``tests/cases/endpoint_classes_unparsed`` (a truncated
endpoint line, read with ``--tables``) and on a missing database::

    endpoint_classes: FAIL: .../endpoints.tsv: unparsed line: end  max  setup  0.933118  u_path.u_buffer...
    endpoint_classes: FAIL: missing input /nonexistent/final.odb

The gap
-------

Every path that starts or ends on core_clk loses exactly 0.833 ns at 6.667 ns, the same uncertainty and
derates applying at both grades (the bounds from rst_n, set at two periods, lose 1.667 ns). Only one endpoint has less than 0.833 ns at 7.5 ns, so one endpoint misses
at 150 MHz: bank 1's read of bit 1 into ``bank_read_register[1][1]``, at -0.063 ns. Setup side, slow
corner, in ns:

====================  =========  ====  ======  ====  ======  ================  =========  ==========
class                 endpoints  fail  worst   fail  worst   worst unit        core_clk   under 0.5
                                 7.5   7.5     6.67  6.667                     under      at 6.667
                                                                               0.833 at
                                                                               7.5
====================  =========  ====  ======  ====  ======  ================  =========  ==========
register to register  14037      0     1.342   0     0.509   u_deskew          0          0
SRAM read             256        0     0.770   1     -0.063  u_path.u_buffer   1          25
SRAM address          64         0     5.145   0     4.312   u_path.u_buffer   0          0
SRAM write data       256        0     5.185   0     4.352   u_path.u_buffer   0          0
SRAM enables          24         0     4.556   0     3.723   u_path.u_buffer   0          0
clock gate enables    934        0     1.230   0     0.397   u_deskew          0          1
into the lanes        4          0     3.385   0     2.552   u_lane0           0          0
from the lanes        76         0     4.807   0     3.974   u_control         0          0
clock crossings       86         0     4.002   0     3.169   u_return          0          0
input ports           23         0     3.771   0     3.771   u_lane3           0          0
output ports          23         0     1.149   0     1.149   ports             0          0
max-delay bounds      14         0     10.833  0     9.167   top               0          0
lockup latches        8          0     3.335   0     2.918   u_scan            0          0
recovery and removal  2431       0     2.033   0     1.200   u_path.u_buffer   0          0
====================  =========  ====  ======  ====  ======  ================  =========  ==========

The units with less than 1 ns at 6.667 ns, slow corner:

====================  ================  =========  ======  ======  ==========
class                 unit              endpoints  7.5     6.667   under 0.5
====================  ================  =========  ======  ======  ==========
register to register  u_deskew          8621       1.342   0.509   0
register to register  u_path.u_playout  562        1.365   0.532   0
register to register  u_path.u_buffer   1310       1.366   0.533   0
register to register  u_path.u_framer   210        1.410   0.577   0
SRAM read             u_path.u_buffer   256        0.770   -0.063  25
clock gate enables    u_deskew          575        1.230   0.397   1
clock gate enables    u_path.u_framer   14         1.497   0.664   0
clock gate enables    u_path.u_buffer   95         1.702   0.869   0
====================  ================  =========  ======  ======  ==========

Of the 25 reads under 0.5 ns at 6.667 ns, 21 are bank 1's, two bank 6's, one bank 0's and one bank 7's.
The only other endpoint under 0.5 ns is the enable of a clock gate in lane 3's deskew FIFO
(``u_deskew.g_lane[3].u_fifo.clockgate$_2/GATE``, 0.397 ns). The accept decision ends in the buffer
(``u_path.u_accept.expected_ackid[1]`` to ``u_path.u_buffer.packet_count[9]``, +0.533 ns at 6.667 ns),
and the accept unit's own registers keep +1.859 ns. At the fast corner the worst setup is the DAC port
at +0.659 ns on dac_clk, which the core period does not move, and every core_clk class keeps over 3.9 ns
at 6.667 ns. Hold and removal are the same at both grades: +0.434 ns at the slow corner and +0.115 ns at
the fast one (``u_path.u_buffer.read_pointer[2]`` to ``u_path.u_playout.base[2]``). The macros' input
hold at the fast corner is +0.217 ns (address), +0.230 ns (write data) and +0.285 ns (enables), the read
registers' hold +1.489 ns. The script found no inferred clock gating check.

The SRAM clock feed
-------------------

Each bank's A_CLK arrival against the mean of its 32 read registers' clock pins, as built (no OCV
derates), and the bank's worst read at the slow corner, in ns. A positive lead is a macro clocked ahead
of its registers:

====  ======  =========  ======  ======  ======  ======  ======  ======  ======
bank  A_CLK   registers  lead    lead    lead    lead    read    read    read
      run 52  run 52     run 52  run 45  run 52  run 45  run 45  run 52  run 52
      slow    slow       slow    slow    fast    fast    7.5     7.5     6.667
====  ======  =========  ======  ======  ======  ======  ======  ======  ======
0     2.208   2.354      0.147   0.096   0.018   0.040   1.340   1.260   0.427
1     2.208   2.322      0.115   0.101   -0.007  0.034   0.977   0.770   -0.063
2     1.873   2.316      0.443   0.377   0.168   0.174   1.661   1.678   0.845
3     1.873   2.331      0.457   0.387   0.182   0.182   1.637   1.657   0.824
4     1.860   2.294      0.434   0.411   0.128   0.181   1.650   1.700   0.867
5     1.860   2.288      0.428   0.433   0.133   0.198   1.621   1.743   0.910
6     2.151   2.262      0.111   0.097   -0.025  0.034   1.332   1.319   0.486
7     2.151   2.259      0.108   0.090   -0.031  0.032   1.390   1.200   0.367
====  ======  =========  ======  ======  ======  ======  ======  ======  ======

The banks come in pairs behind the feed's pair buffers. Banks 2 to 5 lead by 0.43 to 0.46 ns and keep
0.82 to 0.91 ns at 6.667 ns. Banks 0, 1, 6 and 7 lead by only 0.11 to 0.15 ns, and they hold every read
under 0.5 ns. At the fast corner the macros of banks 1, 6 and 7 are clocked up to 31 ps after their
registers' mean. Release 2.1's ECO chip (``lrx_chip-meco``) was not timed again here; its sign-off report
of run 45 gives the same worst read (+0.9775 ns, bank 1 bit 5).

Why the read fell from +0.978 to +0.771 ns
------------------------------------------

Both worst reads are bank 1's, bit 5 in run 45 and bit 1 in run 52 (bit 1 kept +1.074 ns in run 45,
behind a ``buf_2``). Term by term at 7.5 ns and the slow
corner, with the derates applied:

========================================  ======  ======  ===============
term (ns)                                 run 45  run 52  effect on slack
========================================  ======  ======  ===============
A_CLK arrival (launch)                    2.193   2.318   -0.125
clock to output, A_DOUT                   5.450   5.487   -0.036
A_DOUT to the register's D pin            0.298   0.522   -0.224
read register clock arrival (capture)     1.964   2.206   +0.242
library setup                             0.399   0.460   -0.060
clock reconvergence pessimism             0.104   0.101   -0.003
uncertainty                               0.250   0.250   0
slack                                     0.977   0.770   -0.207
========================================  ======  ======  ===============

The clocks moved in the read's favour by 0.117 ns. The read register's clock gate is reached 0.232 ns
later through release 3.0's tree (its GCLK at 2.002 against 1.770 ns), and the buffer behind the gate
(``clockgate$_44_drive``, a ``buf_2`` for eight registers) takes about what run 45's two inverters took
(0.204 against 0.194 ns). So the buffer behind the gate, which run 48's record named, is not the cause.
The feed reaches A_CLK 0.125 ns later, mostly from ``lrx_sram_trunk0`` to ``lrx_sram_trunk1`` (0.260
against 0.165 ns).

The data side lost 0.320 ns. In run 52 one ``buf_1`` (``rebuffer8321``) drives the read net into 81 fF
at a 0.52 ns edge, where run 45's worst bit had a ``buf_1`` into 42 fF, and the slow edge also raises the
register's setup time. Two stages of release 3.0 made that net:

- The downsizing stage took bank 1's four read buffers (``rebuffer8320`` to ``rebuffer8323``) from
  ``buf_8`` to ``buf_1`` and ``buf_2`` in its three rounds (``downsize.tsv`` of run 52). Its rule keeps at
  least 1.0 ns of setup slack at every swapped cell, read on its own extraction, where ``rebuffer8321``
  drove 63 fF.
- The crosstalk repair then routed ``lrx_sram_clock_trunk0``, ``lrx_sram_clock_trunk1`` and
  ``u_path.u_buffer._0302__copy14_drive`` again at five times the spacing, and bank 1's read nets grew
  by 25 to 56% (``rebuffer8321``'s net from 63 to 79 fF, the A_DOUT[1] net from 12 to 32 fF, at the slow
  corner). We extracted the repair stage's database before and after (DEFs written by the router, read
  in OpenROAD with the flow's rules): 52 nets grew by over 15% in that stage, bank 1's read nets among
  them, and no net did so between the downsizing and the repair or between the repair and the
  final layout.

On sign-off's extraction, the 41 cells on read paths that the downsizing stage had swapped were put back
to their former sizes, with the wires left as they are. Bank 1 bit 1 then keeps +1.201 ns and the worst
read +0.906 ns at 7.5 ns, that is +0.073 ns at 6.667 ns. Only bank 1's endpoints moved by more than 5 ps.

Bank 1's read registers also stand far from the macro. Its output pins are on the macro's lower edge
(y = 666 um), and the registers of bits 0 and 1 sit at y = 937 to 949 um, past bank 2. From the pin to
the register is 196 um on average and 324 um at worst in run 52 (128 and 291 um in run 45), against 46 to
92 um on average for the other banks. So the read data crosses the SRAM strip on Metal5, which release 4.0's
plan does not count on for its first lever, since it takes the registers to stand at the pins.

Levers
------

Release 4.0's levers, ranked by the endpoints that each covers on this layout at 6.667 ns:

=====  ==============================  =======  ===========  ==============================================
lever  change                          failing  reads under  what it covers
                                       (1)      0.5 ns (25)
=====  ==============================  =======  ===========  ==============================================
1      SRAM feed balanced to one lead  1        25           banks 0, 1, 6 and 7 would gain about 0.3 ns at
                                                             the lead of banks 2 to 5, bank 1 reaching about
                                                             +0.26 ns (estimate)
2      placement and repair at         1        part of      downsizing at 6.667 ns keeps bank 1's read
       6.667 ns                                 bank 1's 21  buffers (+0.073 ns by the swap-back above),
                                                             placement may pull bank 1's registers to the
                                                             pins, and the clock gate enable at 0.397 ns
3      RTL                             0        0            no class is left short by 1 and 2
=====  ==============================  =======  ===========  ==============================================

Lever 1 covers the most, because every read under 0.5 ns is in one of the four banks with the short
lead. A lead of about 0.44 ns for all eight banks costs the macros' input setup (+3.72 ns at 6.667 ns)
and the read registers' hold (+1.49 ns at the fast corner) little. Lever 2 is needed as well, because
bank 1's read is short on its data side, and lever 1 alone leaves its register placement and the
downsized buffers as they are. Nothing here asks for lever 3.

Not checked
-----------

- Shift and capture modes were not timed at 6.667 ns, since the core period does not enter them, and
  the typical corner was not read at either grade.
- The chip was timed with the lanes by their Liberty views, not flat. The lane's own timing at 6.667 ns
  keeps +1.626 ns (``lrx_lane_150``, ``--only timing``).
- Lever 1's gain is an estimate from the lead differences alone; no feed was changed and timed.
- The swap-back was timed on the routed wires, without routing the nets again.
- The pin-to-register distances, the swap-back and the extraction of the repair stage's databases come
  from one-off sessions, which are not kept in the repository.
