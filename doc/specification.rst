Electrum-LRX specification
==========================

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets to it
over four 500 Mbaud lanes, and the chip plays the samples into one 16-bit DAC at up to 90 MSPS.
Every packet is answered on a one-lane return link with accepted, retry or not-accepted, and the DSP
replays from its own buffer, so a bit error on the link costs a replay and never a sample. The core
runs at 133 MHz (7.5 ns), and a faster grade of the same layout runs it at 150 MHz (6.667 ns). The design is about 24,800 cells at synthesis with eight 256x32
single-port SRAMs inside a 70-pad ring.

In normal operation the DSP streams packets of up to 128 samples across the four lanes. Each lane
is captured, aligned on commas, decoded and stripped of idle characters, and the deskew unit lines
the four lanes up into one 32-bit column per core cycle. The framer checks each control symbol and
packet, writes the packet into the SRAM ring as it arrives, and one cycle after the last column the
accept unit commits or discards it and queues its answer. The playout reads committed packets in
order and feeds the converter FIFO, and the DAC output registers send one sample per converter
clock. Everything seen at the pins and registers is given in the interface specification.

Levels and names
----------------

==========  ==========  ======================  ==============================================================
level       module      instances               contents
==========  ==========  ======================  ==============================================================
chip        lrx_chip    top                     pad ring, clock muxes, reset synchronizers, deskew, framer,
                                                accept, buffer manager with the eight SRAMs, playout, DAC
                                                output, return-lane transmitter, SPI slave and registers
lane        lrx_lane    u_lane0 to u_lane3      one lane's capture, comma alignment, 8b/10b decode, idle drop
                                                and elastic buffer, hardened once and placed four times
==========  ==========  ======================  ==============================================================

Each level has its own sign-off configuration and limits. Every module name starts with ``lrx_``.
The packet path (``lrx_packet_path``) holds the framer, accept unit, buffer manager, playout,
converter FIFO and DAC output registers, and ``lrx_control`` holds the clock muxes, reset
generation, SPI slave and registers.

Clocks and modes
----------------

===============  =======  ==================  ==========================================================
clock            pad      period              domain
===============  =======  ==================  ==========================================================
core_clk         south    7.5 ns, 6.667 ns    deskew, packet path up to the converter FIFO write side,
                                              registers, read side of the elastic buffers
lane0_clk..3     west     20 ns               each lane's capture to elastic buffer write side
ref_clk          north    20 ns               return-lane transmitter, answer queue read side
dac_clk          east     11.11 ns at least   converter FIFO read side, DAC output registers
spi_sclk         south    100 ns at least     SPI shift register
dac_clk_out      east     generated           dac_clk inverted and delayed, forwarded with dac_d
ret_clk_out      north    generated           ref_clk inverted, forwarded with ret_d
===============  =======  ==================  ==========================================================

The source clocks are asynchronous to each other, and there is no divided clock. Three timing modes
are used. In ``func`` (test_mode = 0, scan_en = 0) every clock runs at its own rate. In ``shift``
(test_mode = 1, scan_en = 1) a clock mux at each domain root selects core_clk, which runs at 40 ns,
so every flop shifts on one clock. In ``capture`` (test_mode = 1, scan_en = 0) every domain also
runs on core_clk at 40 ns, and the paths between domains, which are asynchronous in ``func``, are
timed as ordinary paths. The ``capture`` mode is timed by the project's own timing script at both
corners, because the sign-off timing covers only ``func`` and ``shift``.

Speed grades
------------

One layout is signed off at two core clock periods. The 133 MHz grade (``lrx_lane``, ``lrx_chip``) runs
core_clk at 7.5 ns, and the 150 MHz grade (``lrx_lane_150``, ``lrx_chip_150``) at 6.667 ns. Every other
clock, port window and limit is the same in both. The functional constraints read core_clk's period from
``LRX_CORE_PERIOD``, and the budgets derived from it follow each grade:

=================================================  ==============  ==============
budget                                             133 MHz         150 MHz
=================================================  ==============  ==============
crossing bounds (set_max_delay), one core period   7.5 ns          6.667 ns
chip reset and lane reset request, two periods     15.0 ns         13.333 ns
lane characters to the deskew unit, 60%            4.5 ns          4.0 ns
lane scan ports in functional mode, 40%            3.0 ns          2.667 ns
=================================================  ==============  ==============

Shift and capture stay at the tester's 40 ns in both grades, because the tester sets that period and its
input window (5 to 15 ns after the edge) would fall after a 6.667 ns capture edge. The layout is closed
at 150 MHz: placement, every repair and the final report read the 6.667 ns constraints. The clock-domain
FIFOs were sized from the rate of the data that fills them, and the testbench passes at both periods
with a latency of 9 core cycles, so no depth or threshold depends on the grade.

Resets
------

The ``rst_n`` pad asserts every domain asynchronously, and each domain leaves reset through its own
two-flop synchronizer. The soft resets in the CONTROL register hold one part of the chip in reset
while the rest runs. A soft reset request is an asynchronous AND of the pad and a register bit, so
it asserts at once and is released in step with the domain's clock. While test_mode is high every
domain reset, and the SPI chip-select clear, come straight from the pad, so no scanned flop can
clear a domain during shift. Each lane bypasses both of its own synchronizers in the same way, so
its lane side and its core side follow the pad too. In test mode rst_n therefore clears and
releases every domain with no clock edge, and a tester may hold core_clk still while it pulses
rst_n.

The minimum lengths follow from the slowest clock that each reset must clear. A synchronizer
releases on its third edge at the latest, and the slowest functional clocks behind ``rst_n`` are the
20 ns lane and reference clocks, so ``rst_n`` needs 60 ns with every clock running. The specified
minimum leaves room for a converter clock down to 30 MHz. A soft reset is set by one SPI write and
cleared by a second, so it lasts at least one 32-clock frame, 3.2 us at 10 MHz. That is more than
150 edges of the slowest clock it clears, so every pipeline and clock-crossing FIFO behind it is
empty when it ends. The interface specification gives each reset's minimum length and what it clears
at the pins.

Each domain reset comes from its own ``lrx_reset_sync`` in ``lrx_clocks``. A reset of either side of
a clock-crossing FIFO resets both of its pointers, so the FIFO's two sides get combined requests.

=================  ===========  ===================================  ======================================
domain reset       clock        asserted by                          holds
=================  ===========  ===================================  ======================================
core_rst_n         core_clk     rst_n                                registers, counters, SPI core side,
                                                                     expected ackID, latency monitor
link_rst_n         core_clk     rst_n, link_reset                    deskew, framer, accept, ring pointers
play_rst_n         core_clk     rst_n, link_reset, play_reset        playout core side, converter FIFO
                                                                     write side
dac_rst_n          dac_clk      rst_n, link_reset, play_reset        converter FIFO read side, DAC output
                                                                     registers but the underflow toggle
dac_count_rst_n    dac_clk      rst_n                                underflow toggle, sample format
                                                                     synchronizer
ret_rst_n          ref_clk      rst_n, ret_reset                     return transmitter
queue_wr_rst_n     core_clk     rst_n, ret_reset, link_reset         answer queue write side
queue_rd_rst_n     ref_clk      rst_n, ret_reset, link_reset         answer queue read side
lane_rst_req_n[i]  lane_clk,    rst_n, lane_reset[i]                 lane i, synchronized inside the lane
                   core_clk                                          on each side
=================  ===========  ===================================  ======================================

Each reset alone has this effect on the link:

- ``lane_reset[i]`` drops lane i's sync, so the deskew fails that lane and retrains narrower. The
  lane is used again only at the next training (``link_reset`` or ``rst_n``).
- ``link_reset`` loses every packet in flight and every queued answer, and plays out nothing more
  from the ring. The expected ackID is kept, so the DSP's next link-request learns where to resume.
  The lanes stay in sync and the deskew trains again when the reset ends.
- ``ret_reset`` loses the queued answers and holds ``ret_d`` low while ``ret_clk_out`` keeps
  running. The DSP times out and recovers with a link-request.
- ``play_reset`` drops the committed packets that the playout has not finished reading from the
  ring and restarts the playout at the next committed packet. Packets keep arriving, but none fits
  while the reset is asserted, so they are answered retry.

The register file and the counters are reset only by ``rst_n``. That includes the sample format bit
(CONTROL bit 3), whose synchronizer in the converter domain is under ``dac_count_rst_n``,
so the format survives every soft reset. The DAC output's underflow toggle is
one of the counters' sources, since the register file counts each change of it in UNDERFLOWS, so it
has a reset of its own, ``dac_count_rst_n``, that follows ``rst_n`` alone. A ``play_reset`` or
``link_reset`` therefore leaves the toggle as it stands and UNDERFLOWS unchanged. Up to release 1.2
the toggle was one of the DAC output registers under ``dac_rst_n``, and a soft reset that found it at
1 took it to 0 and added one count (design review D16).

The toggle does not look at the FIFO directly. A dac_clk edge that finds the packet flag set and no
sample sets the DAC output's underflow flop, which is under ``dac_rst_n``, and the toggle flips from
that flop on the next edge. A soft reset clears the packet flag, the underflow flop and the converter
FIFO's read side through one tree, so the clears arrive at slightly different times. When the FIFO's
read side is cleared first and a dac_clk edge falls between the clears, that edge sees an empty FIFO
inside a packet and sets the underflow flop, but the reset clears the flop again before the next
edge, so the toggle keeps its level. This holds as long as the converter domain's reset tree spreads
its clears over less than one dac_clk period, less the toggle flop's setup time. That is 11.1 ns at
90 MHz, against a spread of 0.15 ns at the slow corner in run 24. Up to release 1.3 the toggle took
the FIFO's state directly, and such an edge added one count to UNDERFLOWS (design review D17).

Because the count is taken one cycle late, a soft reset can also drop a real underflow. An underflow
found on the last dac_clk edge before the reset reaches the underflow flop is cleared with the packet
and not counted. If that clear falls close to the next dac_clk edge, the toggle flop can go
metastable for one cycle and settles to either level, so that underflow is counted once or not at
all. Within the bound above, a soft reset never adds a count.

The SPI shift logic has no synchronizer on ``spi_sclk``, because that clock runs only during
transfers. It is cleared asynchronously while ``spi_cs_n`` is high or ``rst_n`` is low, and a frame
that ``rst_n`` cuts is ignored until ``spi_cs_n`` rises, so the next frame starts clean.

Single-bit and Gray-coded crossings pass ``lrx_sync``, a two-flop synchronizer with an asynchronous
clear. It always has two stages and takes no stage-count parameter.

The trained width and lane set reach the return transmitter on ref_clk through
``lrx_status_crossing``, a request and acknowledge handshake on a held copy of the value. The core_clk
side starts a handshake only when the value differs from the held copy and no handshake is
outstanding, and loads the copy on that edge, so the copy is still while the ref_clk side captures
it. A change on an idle crossing therefore reaches the ref_clk side on the third ref_clk edge after
the core_clk edge that loads it, within one core_clk and three ref_clk periods (67.5 ns). A change
that meets a handshake in flight waits for its acknowledge. Both sides are cleared by the answer
queue's resets, so link_reset and ret_reset restart the handshake on both sides together.

Data path
---------

Each lane delivers five bits on each edge of its 20 ns clock, so one 10-bit character per lane
clock (50 M characters/s). The lane finds K28.5 in a 20-bit window, decodes 8b/10b with running
disparity, drops /K/ and /R/, and counts every character since the previous /A/ so that the
deskew can tell the /A/ characters apart after the drop. Kept characters cross into the core domain
through an 8-entry Gray-pointer FIFO.

The deskew unit holds ``DESKEW_DEPTH`` characters per lane (64 in this chip, see the size estimate
below). It pairs the lanes' /A/ characters where their counts agree over two successive /A/, then
pops the active lanes together while the head counts agree. A lane holds the fourth /A/ after
training starts, named by its own distance and the one before it, with the distance before those
known too (the first is not used, since after sync its count runs from sync). No lane holds until every
lane has reached such an /A/, so a lane that synced early keeps popping while a late one catches up,
and its FIFO does not fill during training. A lane one character behind holds an extra character,
which is popped alone and counted, and a lane one character ahead has lost one, which is replaced by
an error character. Between two lanes that disagree by one, as in x2, a clean lane is believed
before one with an error character, and then the lane behind. A lane that loses sync, overflows or
fails to realign is failed, and the unit retrains to x2 on lanes 0 and 1 (else 2 and 3) or to x1 on
the lowest good lane. The output register carries one column per core cycle with per-byte K and
error flags. In x2 and x1 the pops pass a unit register and a column register, so a narrow column
leaves the deskew two cycles later than an x4 column would. The unit reports a width and lane mask
only for a trained link, and none with no lanes while it trains.

The framer checks CRC-5 on every control symbol, and CRC-16 and length on every packet. It knows a
packet's last column from the sample count in column 1. The accept unit decides in the cycle after
the verdict from the CRC verdict, the ackID and the buffer's fit flag. The buffer is one 2048-word
ring over the eight banks (bank = address[2:0]) with committed, speculative and read pointers. A
packet is written from the committed pointer only if it fits the free words and the link is in the
normal state, so no write can reach unplayed data. The playout reads word 2 first and word 1 next,
unpacks two samples a word and writes one sample per cycle into the 32-entry converter FIFO.

Sample format select
--------------------

Many 16-bit converters take offset binary rather than two's complement, so CONTROL bit 3
(``offset_binary``) selects the format of ``dac_d``. Offset binary is two's complement with bit 15
inverted, so the select costs one mux on bit 15 and leaves the rest of the data path alone. The
interface specification gives what is seen at the pins. The select came in with release 2.1 as a
metal-only ECO on release 2.0's spare cells, and from release 3.0 on it is part of ``rtl/`` with the
same function and structure.

The bit is a register in ``lrx_registers`` on core_clk, reset by ``rst_n`` alone like the rest of the
register file. The register takes bits 7:0 of every CONTROL write as they come, so each write loads
the format bit along with the soft-reset bits. We kept it that way rather than add a write mask, and
software pulses a soft reset by read, modify, write (design review M3). A pulse written as release
2.0's software wrote it (0x0002, then 0x0000) is a format change.

The bit reaches the converter domain through an ``lrx_sync`` in ``lrx_dac_out``, clocked by dac_clk
and cleared by ``dac_count_rst_n``, so play_reset and link_reset keep it. The output registers stay
two's complement. The inversion is one mux between bit 15's output register and its pad, so when the
soft resets clear the registers to 0x0000 the pins give 0x8000, which is mid-scale in offset binary.
The mux stays after the register in the RTL because the rest value must follow the format at once
during play_reset and link_reset, and a register with an asynchronous clear rests at one value only.
The rest value therefore follows every place where the output registers are cleared, which are
play_reset and link_reset (design review M2). Under ``rst_n`` the synchronizer is cleared as well,
and the port gives 0x0000.

The select needs no test-mode gate. A scan chain leaves on the ``dac_d[15]`` pad, and the
synchronizer's flops are on chains, so a select that moved with shifted data would invert the
chain's output (design review M1). The scan stitching, however, puts each chain's output mux at its
``dac_d`` pad, between the format mux and the pad, and can place no chain end ahead of the format
mux. In test mode the pad therefore shows the chain and never the format mux, whatever the select
holds. Release 2.1's ECO had the gate, and its layout already put the chain's output mux after the
format mux, so the gate changed nothing at the pin. The scan shift simulation reads every chain at
its ``dac_d`` pad on the final netlist.

A write reaches CONTROL within 4 core cycles after the SPI frame's 32nd rising edge. The
synchronizer's first stage takes the new value on the next dac_clk edge and its second stage on the
edge after, or one edge later if the first stage went metastable, and the mux follows the second
stage. The pins therefore change format on the second or third dac_clk edge after the write, and the
interface specification allows four. The select moves only on a dac_clk edge, the edge that also
loads the output registers, so each sample leaves whole in one format. Nothing else in the converter
domain reads the bit, so a change inside a packet needs no handshake. The DSP is still expected to
change the format with play_reset asserted, so that no packet plays across the change.

For example, with offset binary selected and a packet playing, a write of 0x0000 lands in CONTROL,
the next two dac_clk edges move it through the synchronizer, and the sample loaded on the second
edge leaves as two's complement. The samples before it left in offset binary, and the packet is
otherwise unchanged.

Latency and throughput
----------------------

Latency counts core-clock edges from the edge that loads a packet's last column into the deskew
output register to the edge that writes its first sample into the converter FIFO, with the ring
holding no unplayed packet. The interface specification gives the bound, and the table shows
where each edge goes.

====  ===============================================================================
edge  stage
====  ===============================================================================
0     last column in the deskew output register
1     CRC-16 folded in, verdict registered (framer)
2     decision registered, committed pointer moved (accept, buffer manager)
3     read request for word 2 registered (playout)
4     bank input register beside the SRAM pins
5     SRAM clocked
6     bank read register beside the pins (5.26 ns clock to data at the slow corner)
7     read mux register (buffer manager)
8     unpack register
9     first sample written into the converter FIFO
10    held for a bank conflict (a write wins, the read waits one cycle)
11    held for one more bus station if the bus plan needs it
12    margin
====  ===============================================================================

Reading word 1 before word 2 would put the first sample at edge 11, and at 12 or 13 with a
conflict or a station, which is why the playout starts with word 2. In a 67-word packet the CRC
word is in the same bank as word 2 (66 is 2 modulo 8). Its write passes the bank one cycle before
the read of word 2 is registered, and the next write comes two columns later, after the reads of
words 2 and 1, so the conflict of edge 10 does not arise on the latency path in this RTL. Edge 10
stays in the budget, and latency is still measured with maximum-size packets and with conflict
candidates as well as short ones (all give 9 cycles, see the verification plan). The count starts at the
deskew output, so the two extra cycles of an x2 or x1 column come before edge 0. The latency
figures of the testbench and of the netlist are taken in x4.

The sustained rate follows from the column rate. A column carries two samples, and the lanes give
50 M columns/s in x4. A 128-sample packet takes 64 sample columns and four more (start symbol,
header, count, CRC), so the link carries 50 x 64/68 x 2 = 94.1 MSPS against the 90 MSPS that the
DAC consumes, a margin of 4.6%.

The return lane sends 25 M characters/s, and an answer is four characters, so it could carry 6.25 M
answers/s if it sent nothing else. The /A/ characters and the clock compensation blocks take their
share, and an answer never splits one, so a steady stream of answers sees a little less. The
transmitter sends an /A/ up to three characters early when an answer waits, which brought the
sustained rate in the return lane's unit testbench from 5.44 M answers/s to the rate that the
interface specification gives (commit 39b51fc). A stream of 1-sample packets (5 columns, 10 M
packets/s) outruns the return lane either way, so the answer queue holds 32 entries and the DSP's
31-packet window throttles the DSP.

Floorplan
---------

The die height is set by the west pad column. It holds four lanes of six pads and two I/O supply
pairs, 28 pads of 80 um (2,240 um), plus 5 um of filler on each side of the four supply pads
(40 um). The two 180 um corners bring this to 2,640 um. The plan's first estimate allowed a thin
seal ring and came to about 2,700 um. The pad cells' bond pads and the seal ring take 140 um
outside each end of the pad row, so the floorplan generator gives 2,920 um. The core starts 350 um
inside the die edge (140 um, the 180 um pad depth and 30 um for the core ring), so the core is
about 2,215 um high.

The core width is set for 50% utilization of standard cells, lanes and SRAMs over the core area.
The eight SRAMs take 8 x 416.64 x 118.78 um = 0.396 mm2, the four lane blocks 0.22 mm2 and the
chip's standard cells at DESKEW_DEPTH 64 about 0.49 mm2, so 1.11 mm2 at 50% needs 2.22 mm2, and
2.22 mm2 / 2,215 um gives a core about 1,000 um wide. The floorplan generator rounds the die up to
1,710 x 2,920 um with a 1,009 um core (chip floorplan at commit 577394e). Release 3.0's lanes are
smaller (1,008 cells against 1,283, from the entry gates of their elastic FIFOs), and the same rule
gives 1,690 x 2,920 um with a 989 um core (run 52). The die was 1,660 um wide at depth 32 without clock
gates (run 04) and 1,600 um with them (run 08).

The SRAMs form one column in four pairs. The upper SRAM of a pair is R0 (pins down) and the lower
MX (pins up), so both face an 80 um channel that holds the two banks' input and read registers.
Pairs meet back to back with a 20 um gap. Two pairs stand below a playout gap and two above it, and
the gap is centred on the DAC clock pad. The write and request buses enter the channels from the
west strip (lanes, deskew, framer). The read data leave the channels into the strips and climb to
the gap, where the playout, the converter FIFO and the DAC output registers sit, the last at the
gap's east end beside the DAC pads.

The strips and the gap are sized from the nets that cross them, because the first layout showed
that wiring, not cell area, limits them (run 19). Two layers run each way (Metal2 and Metal4
upright, Metal3 and Metal5 across), and 40% of their tracks is taken as free for through nets,
since cell pins, local nets and the via stacks under the TopMetal1 stripes take the rest. The east
strip carries the 128 read bits of the lower half, about 30 control nets and the 18 DAC outputs,
so it is 176 x 0.48 um / (2 x 0.4) plus a 5 um halo, 110.9 um. The gap carries the 576 storage bits
of the converter FIFO to its read multiplexer and the 256 read bits that enter from the strips,
so it is 832 x 0.48 um / (2 x 0.4) plus two halos, 510 um, about twice what its cells need. The
column is then 2 x 654.9 + 510.3 = 1,820 um high, with its west edge at 832 um.

=================  =========================================================================
region             contents and place
=================  =========================================================================
lanes              four lane blocks on the west core edge, each beside its own six pads
deskew             between the control and return bands, centred between lanes 1 and 2,
                   with the framer and accept unit east of it
sram column        eight SRAMs and their bank registers in the channels, in two halves
playout            playout, read side of the buffer and converter FIFO, in the gap across the
                   column
dac                DAC output registers at the gap's east end by the DAC pads, on one dac_clk
                   tree
return             return-lane transmitter and answer queue read side by the north pads
control            SPI slave, registers, clock muxes and reset synchronizers by the south pads
=================  =========================================================================

Regions are assigned by a balanced min-cut of the unit-level netlist (Kernighan and Lin, as described
in "Optimization Based Heuristics for the Graph Partitioning Problem", section 5.1), which starts from
the floorplan generator's data-flow table. Its vertices are the module instances two levels below the
top, each bank of the buffer and each unit's own cells, weighted by their cell area. The pads, lane
blocks and SRAMs are anchored in the cluster beside them (west pads and lanes with the deskew, east pads
with the DAC registers, north pads with the return lane, south pads with control, SRAMs with the
buffer). Every net adds one bit between each pair of vertices that it joins, apart from the core clock,
a reset and the tie cells, which reach more than eight vertices where no data net does. Each cluster
keeps its area within 10% of the table's. On release 2.0's netlist the min-cut moves no unit, and both
cut 1,141 bits, so the regions hold the same cells either way. ``floorplan.py partition`` prints the cut
of both assignments and each unit that the min-cut moves. The flow takes the regions from the min-cut
(``FLOORPLAN_ASSIGN=mincut``), and ``FLOORPLAN_ASSIGN=table`` takes them from the table alone.
Release 1.3's functional ECO (the underflow toggle's reset synchronizer, run 32) had to add cells and
route their nets, because the layout had no spare cells. The chip flow now places 30 sets of spare cells
after global placement, so that a fix of that size can be made in the metal layers alone. A set holds
two ``sg13g2_sdfrbpq_1`` (the scan flop with an asynchronous clear that the synchronizers use), two
``sg13g2_mux2_1``, two each of ``sg13g2_nand2_1``, ``sg13g2_nor2_1`` and ``sg13g2_inv_2``, one
``sg13g2_a21oi_1``, two ``sg13g2_buf_8``, one ``sg13g2_buf_16`` and a ``sg13g2_tiehi`` and
``sg13g2_tielo``, 16 cells and 323 um2. The 30 sets add 480 cells and 9,689 um2, 1.5% of the standard
cell area, and take core utilization from 57.0% to 57.5% after placement (run 35). Each set is placed
as three rows of at most 28.8 um around its point, which ``flow/lrx_chip/spare_cells.tcl`` finds in the
database:

=====  =======  ==================================================================================
sets   name     place
=====  =======  ==================================================================================
4      control  control band: the reset synchronizers and clock muxes are taken west to east and
                split at the three widest gaps, and a set goes to the middle of each group
2      dac      dac region, at the middle of the lower and of the upper half of the DAC output
                registers
4      playout  playout gap, one at each corner, two rows in
8      channel  SRAM channels, two in each of the four, at a quarter and three quarters of its
                length
6      column   column edges, three on each side 10 um off the SRAMs, at the column's middle and
                400 um above and below it, where the reset, clock and scan enable trunks run
2      deskew   deskew region, at a third and two thirds of its height
2      framer   framer region, at a third and two thirds of its height
2      return   return band, at a third and two thirds of its width
=====  =======  ==================================================================================

Each cell joins the region whose area holds it, so that the legalizer keeps it there. The middle
sets of the column's edges therefore belong to the framer region and the playout gap. Every input of
a set is tied to the set's ``sg13g2_tielo``, the flops' clock, data, scan input, scan enable and
``RESET_B`` included, so the flops sit cleared. The ``sg13g2_tiehi`` is left free for a fix that
needs a constant one, and every output is left open. The gates, the tie cells and the tie nets are
dont_touch, so that the repair steps neither use nor remove them. The flops are left free of
dont_touch, which would stop the clock tree builder, and are clocked by the nearest leaf at the ECO.
An edge set lies within 200 um of a trunk along the column over the 1,200 um around the column's
middle. The column is 1,820 um high, so a repeater near either end takes a set of the outer channels
instead.

Signals route on Metal1 to Metal5. The core ring and grid use TopMetal1 and TopMetal2, fed from the
VDD and VSS pads on the north and south sides, with Metal5 straps over the SRAMs to reach their
Metal4 supply pins. The lane blocks route on Metal1 to Metal4 with supply pins on TopMetal1.

Clocking at the edges
---------------------

The lane data changes 1.0 to 4.0 ns after each lane clock edge, so each half period of 10 ns leaves
a 7 ns window. The capture flops of both edges sit by their pads on a short local tree. At the slow
corner the input pad passes a falling clock edge about 0.65 ns later than a rising data edge, and
the shift clock mux adds to the clock path, so the falling-edge flops' data inputs carry about
0.4 ns of hold delay.

The DAC and the return lane each forward an inverted clock, so data launched on a rising edge of
the source clock is captured by the receiver on the forwarded rising edge half a period later. For
an output delay D (setup at the receiver) and hold H, and a source period T, the data may change
at the pins from T/2 - H before to T/2 - D after the launching edge, which is the forwarded
clock's falling edge.

==========  ========  ========  ==========  ===============================  ===============
port        T         D         H           window around the forwarded      width
                                            falling edge
==========  ========  ========  ==========  ===============================  ===============
dac_d       11.11 ns  5.0 ns    1.0 ns      4.55 ns before to 0.55 ns after  5.11 ns
ret_d       20 ns     4.0 ns    1.0 ns      9 ns before to 6 ns after        15 ns
==========  ========  ========  ==========  ===============================  ===============

The DAC window is narrow and lies mostly before the edge, while the data register's clock to output
puts the data after it. The forwarded DAC clock is therefore taken from the same tree leaf as the
dac_d registers and delayed by about 2 ns, which moves the data to the middle of the window with
about 2.5 ns on each side. The return lane's window is wide enough for a plain inverted clock.
The SRAM inputs need up to 0.91 ns of hold at the slow corner, so the SRAM clock pins are taken
early from the tree, which also shortens the read path.

Core clock tree
---------------

``core_clk`` enters at the south pad row, 945 um from the die's west edge, and clocks about 7,000
registers at the top, the core-side registers of the four lanes behind each lane's ``core_clk`` pin,
and the eight SRAMs. Synthesis gates every enable of four to eight register bits with an
``sg13g2_slgcp_1``, about 900 gates. Most registers lie in the deskew region (about 4,300, mostly the
deskew FIFOs), the rest in the SRAM channels, the playout gap, and the control and return bands.

The tree is built by the router's tree builder to this plan:

- The pad drives the root. The builder chooses the trunk, at most eight pins under each driver (the
  kit's fanout limit), and no fixed distance between buffers, so each stage is as long as its slew
  allows.
- A skew bound of 0.3 ns keeps the builder from delaying branches on purpose to gain setup slack,
  which adds insertion delay on which on-chip variation is charged.
- Clock gates sit at their registers, at the middle of the registers that each one clocks. A gate
  is copied only where its registers span more than 200 um, each copy taking the registers on one
  side of their median, and a gate that clocks other gates (a coarse gate) is neither copied nor
  moved. Release 2.0 copied every gate of four or more registers spread over 60 um, about 650
  copies, and each copy's clock pin took the clock in every cycle.
- The regions keep other units' cells out, and the builder counts its own cells among those. While the
  tree is built and placed, the regions are therefore guides only and hold no cells, so the builder
  puts its cells beside their loads. After that every unit's cells go back into their regions, each
  tree cell that stands in a region joins it, and the tree is evened out again within the skew bound.
- The builder puts an inverter pair behind every gate. The flow takes the pair out whole, so no
  register changes polarity, and puts one ``buf_1`` beside the gate to drive its registers. Where the
  edge at the slowest register would exceed 0.18 ns at the slow corner on placement estimates, the
  buffer grows a size at a time until the edge meets it (``buf_2`` for most of them). The buffer
  switches only while the gate is open, where a second gate or a stronger gate cell would take the
  clock in every cycle. The gate's own output holds its level through about 6 kohm, so it drives only
  the few um to the buffer: a 12 fF leaf driven straight by a gate took 0.307 of the supply from a
  neighbouring scan enable net (run 49). A gate of more than eight registers keeps the builder's
  subtree, since the kit's fanout limit holds on clock nets.
- The SRAM clock pins are taken off the tree and fed afterwards from the tree node that reaches both
  ends of the column soonest (about 1.15 ns at the slow corner): a spine of ``sg13g2_buf_16`` along
  each half of the column in stages of at most 250 um, a ``sg13g2_buf_4`` for each middle pair, and
  delay cells ahead of the nearer pairs' buffers, so that every bank is clocked with one lead of
  0.20 ns over the mean of its read registers at the slow corner on placement estimates. The bank
  whose clock arrives latest has the least time for its read, and release 3.0's feed from the column's
  middle left the end banks 0.11 ns of lead where the middle ones had 0.45 ns (run 53). The lead comes
  off the macros' input setup, which keeps over 3.9 ns, and the read registers' hold, which keeps over
  1.6 ns at the fast corner. After routing the leads are 0.22 to 0.28 ns at the slow corner and 0.07
  to 0.08 ns at the fast one (run 57).
- The builder balances each lane's ``core_clk`` pin against the top's registers with the lane's clock
  latency from its Liberty view (0.53 to 0.56 ns at the slow corner).

The tree is planned for a mean insertion delay of at most 2.4 ns and a skew of at most 0.6 ns at the
slow corner, with the lanes' core registers within 0.1 ns of the top's mean. The insertion delay comes
to about 2.2 ns: 0.44 ns for the board driver and the input pad, 0.5 ns of trunk in six inverters up the
column's west edge to the framer beside the playout gap, about 1.2 mm from the pad, four distribution
levels of about 0.15 ns (950 gates, about 1,000 ungated registers and the lane pins at eight a driver
need 8^4 places), 0.2 ns for the leaf buffer, 0.17 ns for the clock gate and about 0.15 ns for the buffer
behind it. A deskew FIFO's branch adds its coarse gate and the level of buffers between it and the word
gates, about 0.3 ns, and the builder balances the other branches against it. That is 13 to 16 cells after
the pad. The fast corner takes about 0.45 of that, about 1.0 ns. The skew is about 0.3 ns at the slow corner, from the builder's coarse balance of gated against
ungated branches and of the SRAM channels' branches against the rest. With 5% derates a check pays 10%
of the clock delay that its two registers do not share, about 0.11 ns here against about 0.2 ns for the
first layout's tree of 2.8 ns with 1.1 ns of skew (run 15).

The clock wiring is built in with the tree and set by each net's span, the width plus the height of
its pins. A clock net over 100 um carries twice the width of its layer, one of 60 to 100 um three
times the spacing alone, and one over 150 um twice the width and five times the spacing. Shorter nets
keep the layer's default. The trunks keep to Metal4 and Metal5, so that the spacing costs no detour.
The builder's own cell sizes stand, but the driver of a clock, clear, scan enable or test-mode net
over 60 um grows to size 4, over 150 um to size 8 and over 300 um to size 16, after the tree and again
after global routing, where timing repair may have put a small buffer on such a net. A buffer between a
gate and its registers is sized by its edge instead, up to 150 um. A clear, scan enable or test-mode
net that still spans over 300 um behind a ``buf_16`` after global routing is split by a second
``buf_16`` halfway to its far sinks. Release 2.0 gave every net above the leaves the wide rule and
grew every clock buffer and inverter to size 4 or more, which took a fifth of the tree's power at the
typical corner (run 47). The tree builder puts a buffer at least every 500 um on its own upper nets,
which otherwise ran up to 1.4 mm between two buffers and took the largest crosstalk glitches (run 39).

The project's own report (``make -f flow/flow.mk own-clock-tree``) measures each clock on the routed
chip, from the pad to the register clock pins without derates:

=======  ======  ==========================  =======  =======  ================
corner   levels  insertion, min to max (ns)  mean     skew     SRAM clock pins
                                                               (ns)
=======  ======  ==========================  =======  =======  ================
slow     14-15   1.90 to 2.28                2.10 ns  0.38 ns  1.70 to 1.86
fast     14-15   0.81 to 1.05                0.96 ns  0.24 ns  0.80 to 0.84
=======  ======  ==========================  =======  =======  ================

The tree has 1,365 buffers at the top, 48 inside the lanes, and 948 clock gates (run 64, release 4.1),
against 3,380 buffers and 1,558 gates in release 2.0 (run 41), whose tree gave 2.22 ns mean and 0.22 ns
of skew. The tree meets the plan. The lanes' core registers are reached 2.080 ns after the pad on
average, against 2.100 ns at the top. Release 4.0's tree gave 2.199 ns mean and 0.427 ns of skew (run
57), and release 3.0's 2.311 ns and 0.300 ns (run 52). The coarse gates of release 3.0 add a gate and a
level above the deskew FIFOs' word gates, and the builder balances the rest of the tree against them,
while the inverter pairs that came out behind the gates gave back part of it. Release 1.3's tree, after
release 1.2's ECO, gave 2.420 ns mean and 0.312 ns of skew (run 34), and release 1.1's 2.38 ns (run 28).
Sign-off's clock checks pass, and every register on a port path stays within its limit of the mean.

While the builder was kept out of the regions (run 22), the inverter behind each gate stood outside its
gate's region, 87 um away on average. In the playout gap that was the SRAM channel below it, 200 um from
the gate, so the weak gate drove the wire out and the inverter drove it back, and the converter FIFO
registers behind those gates came 3.42 ns after the pad (1.56 ns of skew). The builder balanced the rest
of the tree against those wires, which put the top's mean 0.3 ns after the lanes. A tree of buffers
alone has half the cells but 0.2 ns more insertion delay and slightly more clock power (run 23), so the
inverters stayed until release 2.0. With the gates at their registers and the pair gone, a gate drives
its registers straight or through one buffer (above).

Coarse clock gates
~~~~~~~~~~~~~~~~~~

The gates that synthesis infers sit at their registers, so the tree above them toggles in every
cycle even where a whole group of registers takes nothing. Groups that the workload leaves idle for
most cycles therefore get one more gate in the RTL, instantiated through ``lrx_clock_gate`` as
``u_coarse_gate``, above the word gates that synthesis infers below it. While the group is idle the
gate holds its clock low, and with it the word gates, their inverters and the tree cells that the
builder puts under it.

==============================  ===================================  ==========  ====================
gate in                         enable (a register)                  registers   enable high (run 45)
==============================  ===================================  ==========  ====================
``u_deskew.g_lane[i].u_fifo``   ``input_valid[i]``                   896 each    30.8% of core cycles
``u_path``                      the playout's ``out_valid``          576         57.0%
``u_return``                    the accept unit's ``answer_valid``   384         0.46%
==============================  ===================================  ==========  ====================

The gate in ``u_path`` clocks the converter FIFO's storage and the one in ``u_return`` the answer
queue's. Both FIFOs are ``lrx_async_fifo``, whose storage takes its own clock input
(``wr_storage_clk``).

The lanes' elastic FIFOs are written in most lane clock cycles, so a coarse gate would seldom close
there. Their entries had no gates at all, because synthesis gates no enable behind the lane's clock
mux, and each of the 120 storage registers took the lane clock in every cycle. With the parameter
``ENTRY_GATES`` set, ``lrx_async_fifo`` gives each entry a gate of its own (``g_entry[e].u_gate``),
which opens in the cycle that writes the entry and with ``scan_en``. These gates sit at their
registers, where the clock arrives late, so their enable is the write decode itself. The lane's
testbench counts each entry clock's edges against its write cycles and checks that ``scan_en`` opens
all eight.

A coarse gate stands high in the tree, so its clock pin sees the edge earlier than the registers
below it, and its enable has less of the cycle to arrive in. Its enable is therefore taken straight
from a register with no logic between, and the gate's setup is checked at the slow corner with that
early clock. The enable may be wider than the group's own write enables (a deskew FIFO write that is
refused because the FIFO is full still opens the gate), which costs power only, because the word
gates below still decide which registers load.

The test enable of every coarse gate is ``scan_en``, which comes to the gate through a port of each
module down to it (``lrx_deskew``, ``lrx_deskew_fifo``, ``lrx_packet_path`` and ``lrx_return_lane``).
In shift the gate is open, so every register below it shifts. The gates that synthesis infers have
their test enable tied low and get ``scan_en`` from the flow's scan swap instead. The unit testbenches
of the deskew FIFO, the packet path and the return lane check that each gated clock pulses at the
rising clock edge in exactly the cycles with its enable or ``scan_en`` high. The deskew FIFO's
testbench includes a write in the first cycle after an idle stretch, back-to-back writes, a write
during a flush and shift.

Reset distribution
------------------

Every domain reset leaves its ``lrx_reset_sync`` through the test-mode select and goes to the reset
pins of its domain's registers. The seven synchronizers sit in the control band by the south pads,
while most of their pins lie far from it. The link reset reaches the deskew region, the framer and
the bank registers in every SRAM channel, up to 1.9 mm away, and the return domain's resets cross the
whole die to the north pads. The resets are found by query, from each select's output through the
buffers that synthesis put behind it, down to the pins that are not buffers.

===============  ========  =====  ====================================  ======  ======  ==========
reset            clock     pins   regions (pins)                        trunk   tree    planned
                                                                        cells   levels  insertion
===============  ========  =====  ====================================  ======  ======  ==========
link_rst_n       core_clk  1,412  SRAM channels 783, deskew 501,        4       4       1.6 ns
                                  framer 128
core_rst_n       core_clk  440    control 409, outside regions 26,      2       3       1.05 ns
                                  framer 5
play_rst_n       core_clk  310    playout 308, two other pins           3       3       1.2 ns
ret_rst_n        ref_clk   95     return                                6       3       1.65 ns
dac_rst_n        dac_clk   55     dac 31, playout 24                    3       2       0.95 ns
queue_wr_rst_n   core_clk  35     return                                6       2       1.4 ns
queue_rd_rst_n   ref_clk   34     return                                6       2       1.4 ns
===============  ========  =====  ====================================  ======  ======  ==========

Release 1.3 added ``dac_count_rst_n``, whose synchronizer sits beside the converter domain's own. It has
one pin, the underflow toggle's clear in the dac region, 740 um north. Release 1.3's ECO reached it
through two ``sg13g2_buf_8``; release 2.0 builds its tree like the others, six cells deep, and it arrives
0.65 to 0.72 ns after its select at the slow corner, with +10.24 ns of recovery and +0.48 ns of removal
at the fast corner (run 41).

Each reset is built as a tree after global placement, before the placement repair, to this plan:

- The pins of each region are cut into clusters of at most eight (the kit's fanout limit), by halving
  them across the longer side of their box in proportion to the clusters on each side. Each cluster
  gets an ``sg13g2_buf_4`` at its middle, in its region.
- The buffers of one level are clustered eight at a time in the same way, so a reset of N pins has
  ceil(log8 N) levels (1,412 pins give 177, 23, 3 and 1 buffers). The second level uses
  ``sg13g2_buf_8`` and the levels above ``sg13g2_buf_16``, as does a second-level cluster wider than
  300 um. A cell joins the region of its loads when they share one, else the region it stands in.
- A trunk of ``sg13g2_buf_16``, one every 400 um and the first beside the select, leads from the
  select to the root.
- Any tree cell whose output edge is slower than 0.25 ns at placement takes the next drive strength.
- The tree's cells and nets are kept from the repair steps, which otherwise thread the reset through
  chains of up to 69 buffers (41 in series on the link reset's worst path, run 22).

A trunk stage takes about 0.15 ns at the slow corner and a level about 0.25 ns, which gives the
insertion in the table, from the select's output to the latest pin. The fast corner takes about
0.45 of it.

Recovery on a core_clk reset has one period less the setup uncertainty (0.25 ns), the recovery time
(up to 0.37 ns), the synchronizer's clock to output and the select (about 0.6 ns), and the clock skew
between the synchronizer and the latest pin (up to 0.85 ns for 99% of the registers). That leaves
about 5.4 ns for the tree at the slow corner against the link reset's 3.2 ns, and the dac_clk and
ref_clk resets have longer periods. Removal at the fast corner needs the release to arrive after the
sink's clock edge plus the hold uncertainty (0.05 ns) and the removal time, which is about -0.08 ns
for the kit's reset flops. Clock to output and the select take about 0.2 ns, so the tree's shortest
insertion must cover the clock skew between the synchronizer and its earliest pin less about 0.2 ns.
The shortest tree, the core reset's, reaches its first pins 0.32 ns after the select at the fast
corner, which covers up to 0.5 ns of skew. In test mode the select passes the ``rst_n`` pad to the
same trees, and the tester's input window leaves recovery and removal several ns of margin.

The flow builds the trees of the ``rst_n``, ``scan_en`` and ``test_mode`` pads the same way, and the
lanes' reset-request pins get a trunk with a ``sg13g2_buf_8`` beside each request gate. Leaves span at
most 150 um and are sized by span, trunk buffers stand every 150 um at the chip (250 um in the lane) at
points clear of the macros, and sink groups more than 300 um from the tree get chains of repeaters. Every net above the leaves carries
twice the width and three times the spacing of its layer, on Metal4 and Metal5. Release 1.1 left these
trees as the repair steps' chains of ``sg13g2_buf_1`` and ``sg13g2_inv_1`` (26 cells deep on
``scan_en``), and release 1.2 rebuilt them only in its crosstalk ECO. The transition on the ``scan_en``
and ``test_mode`` trees is at most 0.198 ns at the slow corner, at the pads' outputs, against the data
limit of 0.75 ns (``make -f flow/flow.mk tree-slew``, run 41).

The project's own report (``make -f flow/flow.mk chip-reset-report``) measures each tree on the
routed chip with extracted wires and the 5% derates, in functional mode (run 41, release 2.0):

===============  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========
reset            pins    cells   insertion,  insertion,  recovery,   removal,    recovery,   removal,
                         passed  slow (ns)   fast (ns)   slow (ns)   slow (ns)   fast (ns)   fast (ns)
===============  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========
link_rst_n       1412    12-27   1.44-3.24   0.63-1.42   3.07        1.84        5.44        0.76
core_rst_n       440     6-16    0.75-1.91   0.32-0.83   4.43        1.24        6.05        0.48
play_rst_n       311     16-26   1.72-3.14   0.75-1.40   3.90        2.12        5.80        0.88
ret_rst_n        95      19-19   2.01-2.29   0.88-1.00   16.64       2.50        18.42       1.05
dac_rst_n        55      10-10   1.08-1.26   0.47-0.55   8.74        1.67        9.96        0.68
dac_count_rst_n  1       6-6     0.65-0.72   0.28-0.31   9.41        1.21        10.24       0.48
queue_wr_rst_n   35      18-18   1.92-2.18   0.84-0.95   4.13        2.37        5.91        0.99
queue_rd_rst_n   34      18-18   1.92-2.17   0.84-0.95   16.74       2.41        18.46       1.00
===============  ======  ======  ==========  ==========  ==========  ==========  ==========  ==========

Every reset runs over its planned insertion, the link and play resets most (up to 3.24 and 3.14 ns
against 1.6 and 1.2 ns): their repeater chains reach sink groups far from their trees, and at the chip
the trunks take a stage every 150 um, which the crosstalk bound asked for (run 39). The link reset's
recovery is +3.07 ns here and +2.93 ns in sign-off, against +4.13 ns in release 1.3 (run 34).

Crosstalk bound
---------------

A net that is held at one level can still take a glitch when its neighbours switch, and on a few kinds
of net a glitch alone does harm. A dip on an asynchronous clear clears its registers, a bump on a clock
pin captures, and a scan enable or test-mode select that moves at a clock edge picks the wrong input.
The crosstalk check therefore holds the peak glitch on these nets, as a fraction of the supply, to the
bound derived here. Data nets are not held to it, because a glitch there does harm only when it reaches
a register at its capturing edge, which is a matter of crosstalk delay and is not covered here.

The receiving pins in the routed chip (run 28) are:

====================  ====================  ==========================================================
cell                  pins                  instances
====================  ====================  ==========================================================
sg13g2_sdfrbpq_1, _2  RESET_B, CLK, SCE     about 7,200 scan registers at the top, 287 in each lane
sg13g2_slgcp_1        CLK, GATE, SCE        1,624 clock gates at the top, 3 in each lane
sg13g2_mux2_1, _2     S                     test-mode selects of the reset synchronizers (7 at the top,
                                            2 in each lane) and of the clock muxes (3 at the top, 1 in
                                            each lane), 16 scan-out selects
sg13g2_dllrq_1        GATE_N                8 lockup latches between scan chains
====================  ====================  ==========================================================

The lockup latches' RESET_B is tied high by a tie cell beside them, and the seven muxes of the return
lane's width crossing carry data on S, so neither is held to the bound. The SRAM macros and the pad cells
have no transistor netlist that we simulate. The core clock tree ends at the SRAM clocks (A_CLK), and the
forwarded clocks ``dac_clk_out`` and ``ret_clk_out`` end at the core-side inputs of their output pads.
Both are held to the same bound as a register's clock pin, because each starts an action on any edge
that passes its input stage (a read or write in the SRAM, a clock edge at the board), as a register
clock does. This assumes that their input stages are no more sensitive than a standard cell's, which
we have not simulated.

Each receiving cell is simulated alone by ngspice with the kit's standard-cell transistor netlist and the
kit's MOS corner models at three corners: ss at 1.08 V and 125 C (slow), tt at 1.20 V and 25 C (typical)
and ff at 1.32 V and -40 C (fast). The kit's CDL and its ngspice netlist of the cells hold the same
transistors, which the script checks device by device before it runs. The ngspice netlist is the one
simulated, because ngspice cannot bind the CDL's transistor lines to the kit's subcircuit models, and it
adds the diffusion areas. A triangular glitch with a base of 0.1, 0.3 or 1 ns is put on the pin by an
ideal source, from the held level towards the active level, and its peak is bisected to 1/64 of the
supply. We use an ideal source so that the figure is the peak at the pin itself, which is what the
estimate below gives for a routed net. The victim driver's holding resistance already shapes that
estimate, and a resistance in series here as well would count it twice. Every output drives one
``sg13g2_inv_1``, the lightest real load, which lets the most disturbance through. The other inputs
switch in 0.1 ns and the clocks in 0.2 ns.

A false action is judged on the cell's output, in these set-ups:

========================  ================================================  ============================
pin, glitch               set-up                                            false action
========================  ================================================  ============================
sdfrbpq RESET_B, falling  register holds 1 with D = 1, CLK low or high      Q low 2 ns after the glitch
sdfrbpq CLK, rising       register holds 1, D = 0, CLK low                  Q low 2 ns after the glitch
sdfrbpq CLK, falling      register holds 1, D = 0, CLK high                 Q low 2 ns after the glitch
sdfrbpq SCE, rising       SCE low, D = Q = 1, SCD = 0, one rising CLK edge  Q low 2 ns after the glitch
sdfrbpq SCE, falling      SCE high, SCD = Q = 1, D = 0, one rising edge     Q low 2 ns after the glitch
slgcp CLK, rising         GATE high, CLK low                                GCLK above half the supply
slgcp CLK, falling        CLK high, GATE low at the edge and high since     GCLK above half the supply
slgcp CLK, falling        CLK high, GATE high                               GCLK below half the supply
slgcp GATE/SCE, rising    both low, one rising CLK edge                     GCLK above half the supply
slgcp GATE/SCE, falling   one of them high, one rising CLK edge             GCLK below half the supply
                                                                            from 0.5 ns after the edge
mux2 S, both ways         A0 and A1 opposite, X held low and held high      X moves by half the supply
dllrq GATE_N, falling     latch holds 1, D = 0, GATE_N high                 Q low 2 ns after the glitch
========================  ================================================  ============================

The looser criterion is any move of the output by 10% of the supply after the glitch begins. SCE and GATE
act only at a clock edge, so for them the glitch's apex is swept from 0.4 ns plus half the base before
the edge to 0.3 ns plus a quarter of the base after it. The sweep takes steps of a quarter of the base
and then of a sixteenth around the most sensitive apex, and the lowest peak over the sweep is given.
The script fails, and gives no figure, when a full-swing 2 ns pulse does not act, when the cell acts
with no glitch, when the output is not at its held level before the glitch, when the most sensitive
apex lies at an end of the sweep, or when a deck does not run or a measurement cannot be parsed.

``make -f flow/flow.mk glitch-immunity`` (three simulations at once, about 8 minutes) gives the smallest
peak for a false action, taken over the drive strengths and set-ups of each pin. The bisection stops at
1/64 of the supply, and the figures are rounded to two places. "none" means that even a full-swing
glitch of that base does nothing (for SCE and GATE, at the apexes of the coarse sweep).

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
corner                    slow                    typ                     fast
pin, glitch               0.1 ns  0.3 ns  1 ns    0.1 ns  0.3 ns  1 ns    0.1 ns  0.3 ns  1 ns
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
sdfrbpq RESET_B, falling  none    none    0.84    none    none    0.75    none    0.86    0.67
sdfrbpq CLK, rising       none    0.92    0.70    none    0.80    0.64    0.97    0.72    0.59
sdfrbpq CLK, falling      none    none    0.72    none    0.91    0.66    none    0.75    0.59
sdfrbpq SCE, rising       none    none    0.72    none    none    0.65    none    0.77    0.61
sdfrbpq SCE, falling      none    none    0.79    none    none    0.69    none    0.83    0.62
slgcp CLK, rising         none    0.97    0.70    none    0.81    0.64    none    0.72    0.59
slgcp CLK, falling        none    0.94    0.72    none    0.81    0.66    0.97    0.72    0.59
slgcp GATE, rising        none    none    0.76    none    0.86    0.68    none    0.76    0.62
slgcp GATE, falling       none    none    0.83    none    none    0.72    none    0.88    0.66
slgcp SCE, rising         none    none    0.77    none    0.89    0.69    none    0.78    0.64
slgcp SCE, falling        none    none    0.81    none    none    0.71    none    0.85    0.64
mux2 S, rising            none    none    0.70    none    0.83    0.64    none    0.72    0.61
mux2 S, falling           none    0.95    0.69    none    0.81    0.62    none    0.70    0.59
dllrq GATE_N, falling     none    none    0.75    none    0.89    0.67    none    0.77    0.62
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

For an output disturbance of 10% of the supply the figures are:

========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
corner                    slow                    typ                     fast
pin, glitch               0.1 ns  0.3 ns  1 ns    0.1 ns  0.3 ns  1 ns    0.1 ns  0.3 ns  1 ns
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======
sdfrbpq RESET_B, falling  none    none    0.78    none    0.91    0.70    none    0.80    0.64
sdfrbpq CLK, rising       none    0.92    0.70    none    0.80    0.64    0.97    0.72    0.59
sdfrbpq CLK, falling      none    none    0.72    none    0.91    0.66    none    0.75    0.59
sdfrbpq SCE, rising       none    none    0.72    none    none    0.65    none    0.77    0.61
sdfrbpq SCE, falling      none    none    0.79    none    none    0.69    none    0.83    0.62
slgcp CLK, rising         none    0.88    0.69    none    0.75    0.62    0.89    0.67    0.58
slgcp CLK, falling        none    0.88    0.69    none    0.77    0.62    0.89    0.69    0.58
slgcp GATE, rising        none    none    0.76    none    0.86    0.68    none    0.76    0.62
slgcp GATE, falling       none    none    0.82    none    none    0.72    none    0.88    0.66
slgcp SCE, rising         none    none    0.77    none    0.89    0.69    none    0.78    0.64
slgcp SCE, falling        none    none    0.81    none    none    0.71    none    0.85    0.64
mux2 S, rising            none    0.94    0.70    none    0.80    0.64    0.97    0.70    0.59
mux2 S, falling           none    0.92    0.69    none    0.80    0.62    0.97    0.69    0.58
dllrq GATE_N, falling     none    none    0.75    none    0.89    0.67    none    0.77    0.62
========================  ======  ======  ======  ======  ======  ======  ======  ======  ======

A 0.1 ns glitch makes no cell act below 0.97 of the supply at any corner, because the first stage of
the cell filters it. The wider the glitch, the closer its figure comes to the switching point of the
first stage, which lies near half the supply. The figures for 3 ns at the slow and fast corners, from
``python3 flow/glitch_immunity.py --corners fast,slow --widths 3 --out build/glitch_wide``, show that
limit:

========================  =============  =============  =============  =============
corner                    fast                          slow
pin, glitch               false action   10% move       false action   10% move
========================  =============  =============  =============  =============
sdfrbpq RESET_B, falling  0.59           0.58           0.67           0.66
sdfrbpq CLK, rising       0.56           0.56           0.61           0.61
sdfrbpq CLK, falling      0.55           0.55           0.61           0.61
sdfrbpq SCE, rising       0.56           0.56           0.61           0.61
sdfrbpq SCE, falling      0.56           0.56           0.63           0.63
slgcp CLK, rising         0.55           0.55           0.61           0.59
slgcp CLK, falling        0.55           0.55           0.61           0.59
slgcp GATE, rising        0.56           0.56           0.63           0.63
slgcp GATE, falling       0.58           0.58           0.66           0.66
slgcp SCE, rising         0.58           0.58           0.65           0.65
slgcp SCE, falling        0.58           0.58           0.65           0.65
mux2 S, rising            0.56           0.55           0.61           0.61
mux2 S, falling           0.55           0.55           0.59           0.59
dllrq GATE_N, falling     0.56           0.56           0.62           0.62
========================  =============  =============  =============  =============

Every pin is weakest at the fast corner, at every base, and strongest at the slow corner. A glitch must
hold the input past the switching point of the first stage long enough for that stage, and in a register
or latch the feedback loop, to turn over. The threshold voltage of the kit's low-voltage devices rises as
they cool and falls as they heat, and the ff and ss corners move it down and up. At the fast corner the
supply rises by more than the cold raises the threshold, so the ff devices at 1.32 V and -40 C have the
most overdrive, and cold silicon has the highest mobility. The stages are fastest there and filter the
least of a glitch. At the slow corner the supply drops by more than the heat lowers the threshold, so the
ss devices at 1.08 V and 125 C have the least overdrive and hot silicon the lowest mobility, and a glitch
must reach higher to turn a stage over in the time it lasts. The 3 ns figures, nearest to the static
switching point, are still 0.04 to 0.08 lower at the fast corner, so the switching point also sits lower
against the supply there. We have not extracted the threshold voltages themselves.

The mux select, the clock pins and the lockup latch's enable are the weakest pins, all within 0.03 of
each other. The register's clear is the least sensitive, and more so in ``sg13g2_sdfrbpq_2`` with CLK
low (0.70 against 0.67 at 1 ns and the fast corner). The two drive strengths differ only in the output
inverter, whose larger gates load the slave node that the clear must pull up. SCE acts through the
master latch, which the two share transistor for transistor, so it is simulated on ``sg13g2_sdfrbpq_1``
alone.

The lowest figure for a false action is 0.55 of the supply, for a 3 ns glitch at the fast corner on the
mux select, the register clock and the clock gate's clock (0.59 for 1 ns). From it we subtract 0.10 of the
supply for supply noise at the receiving cell (the static drop within its 3% limit, and the dynamic droop
and ground bounce that move the switching point against the pin) and 0.05 for device mismatch in the first
stage and the bisection step. We then divide by 1.12 for the spread between nominal and worst-case
extraction that the estimate carries. These allowances are chosen, not simulated. That gives
(0.55 - 0.15) / 1.12 = 0.35, which is above 0.3, so the bound stays at 0.3 of the supply (0.32 V at the
slow corner and 0.40 V at the fast corner). It leaves 0.25 of the supply to the lowest false action and
to the lowest 10% output disturbance, a factor of 1.8.

The check estimates each net's peak glitch from its extraction at the corner, by charge sharing
through the holding resistance of the victim's driver. For aggressors i with coupling capacitance
Cc,i and transition time tr,i, a victim of total capacitance Ctotal held by a driver of output
resistance Rv takes

::

   V / Vdd = sum over i of  (Rv Cc,i / tr,i) (1 - exp(-tr,i / (Rv Ctotal)))

and each term is at most Cc,i / Ctotal, the share of an undriven net, so the sum is at most the total
coupling over Ctotal. Every aggressor is taken to switch at once, in the direction that moves the
victim towards its active level. The glitch rises over tr and decays with Rv Ctotal, so a weakly held
long net can take a glitch wider than 1 ns, which is why the bound is taken from the 3 ns figures.
A net whose estimate exceeds 0.3 at either sign-off corner fails the check.

The check (``make -f flow/flow.mk crosstalk``) takes its nets and figures as follows:

- The nets are found on the routed database. Asynchronous nets end on a RESET_B or SET_B pin, or on a
  lane's ``rst_req_n``, and reach back through buffers, inverters and the reset selects' data inputs.
  Clock nets are the timer's clock network. The scan enable and test mode nets are the buffer trees of
  their pads, and the ``rst_n`` pad's tree counts as asynchronous. A class with no net fails the check.
- Rv is the Liberty drive resistance of the driver at the corner, plus the wire resistance from the
  driver to the farthest pin, so the coupling is taken as if it all sat at the far end. A lane input is
  held by the constraints' driving cell, ``sg13g2_buf_4``. Ctotal is the extracted capacitance plus the
  pins' capacitance from Liberty.
- tr is the sharpest edge at each aggressor's driver at that corner, from the timer with the same
  parasitics. A net driven by a tie cell never switches and is no aggressor.
- The extraction is the router's, with the kit's rules, on the routed database before metal fill, with
  every coupling kept and summed by pairs of nets. Sign-off's extraction grounds each coupling piece under
  0.1 fF, and so loses most of the coupling of a long net crossed by many wires (a 400 um clock leaf net
  of release 1.1 keeps 0.1 fF of 31 fF there). The fill is left out because the extraction would take it
  as grounded shields, while the fill floats.
- The router's own estimate during placement repair names the few nets ahead of reset pins that it
  thinks neighbours could flip (0.65 of the supply for the play reset's widest second-level net in
  release 1.1, where the check gives 0.48 at the fast corner). It works on placement and global-route
  estimates, so the check does not use it.

On release 2.0 (run 41) the check passes at both levels and corners: the lane's worst is 0.233 of the
supply at the slow corner and 0.225 at the fast one, the chip's 0.250 and 0.276. Run 38, before the tree
builder's buffer distance and the chip's 150 um trunk stages, left 7 chip nets over at the fast corner
(worst 0.359): two of the builder's two-pin clock nets of 1.0 and 1.4 mm, and trunk stages that the router
took up to 750 um around the SRAMs (run 39).

Data transition limit
---------------------

Every timed data path of core_clk and the lane clocks is held to a transition of 0.75 ns at every corner,
well inside the kit's Liberty limit of 2.507 ns, which is the top of its tables. In the slow tables a weak
gate's delay and output slew both grow almost in proportion to its load (the rising output of an
``sg13g2_nor2_1`` by about 12 ps for each fF), so an error in a net's capacitance shifts the stage (the
driving gate and the gate after it) by an amount that follows the net's slew. For the 12% between nominal
and worst-case extraction the shift is about a tenth of the slew, as for an ``sg13g2_nor2_1`` driving an
``sg13g2_nand2_1``:

=============  ===========  ============================
load (fF)      slew (ns)    stage shift for 12% (ns)
=============  ===========  ============================
20             0.29         0.034
60             0.78         0.079
106            1.35         0.131
=============  ===========  ============================

The last row is the net that release 1.0's worst setup path carried (run 22). We allow each stage 1% of the
7.5 ns period, which gives 0.75 ns, a tenth of the period. The limit lies between the tables' index points
of 0.64 and 1.26 ns at 30% of their range, and far above the clock tree's own slew, which the tree
builder keeps to about 0.25 ns at the registers at the slow corner.

The limit is set on the data paths of each clock (``set_max_transition -data_path``), so the clock tree
keeps its own target and the scan enable and test-mode trees, which never switch within a mode, are not
bound by the constraints. The flow still holds those two trees to the same 0.75 ns, and
``make -f flow/flow.mk tree-slew`` checks every pin of them on the routed chip (worst 0.198 ns, run 41). dac_clk, ref_clk and spi_sclk get no limit, because their data end on the board side of the output
pads, where the 10 pF board load sets a slew of about 2.8 ns at the slow corner. Their few on-chip nets are
held only to the Liberty limit. Shift and capture set no limit at the chip, since core_clk launches every
output there, and the functional mode covers the same nets. The lane holds the limit on all its clocks in
every mode. Layout repairs to 25% under the limit, because the last repair sees global-route estimates,
and the routed nets reach up to a third more slew in sign-off's extraction at the slow corner (run 25).

Tolerated skew
--------------

The deskew FIFOs and the training set the skew that the link tolerates between its earliest and
latest lane. During training the earliest lane's FIFO must keep its /A/ and the characters after it
until the latest lane's matching /A/ arrives, and after training it holds the skew for good. Six
entries are kept for the elastic buffer's crossing jitter and the pop pipeline. The training names
each /A/ by its own distance and the distance before it, so it can pair lanes that are at most two
/A/ intervals apart, and an interval may be as short as 16 characters. The tolerated skew is
therefore min(DESKEW_DEPTH - 6, 32 - 6) characters. Above a depth of 32 the extra entries add
margin only. The deskew unit holds the figure in its SKEW_LIMIT parameter, the interface
specification states it for the chip's depth, and the skew run of the testbench uses it in both
directions.

IR drop
-------

The static drop limit is 3% per rail, and the lane's own grid drop adds to the chip grid's drop at
the lane's supply pins. We give 2% to the chip (24 mV of the 1.2 V core supply) and 1% to a lane
(12 mV), because the chip grid carries the whole core's current over the longest distance while a
lane block is 460 um high with its pins on TopMetal1 just above its cells.

Size estimate and deskew depth
------------------------------

==================================  =========  ===============================
unit                                cells      first floorplan, um2 (run 02)
==================================  =========  ===============================
lane (each of four)                 1,500      22,900
deskew at depth 32                  4,000      203,000
framer                              2,000      10,500
accept and return-lane transmitter  2,000      46,400
buffer manager and bank registers   3,500      56,500
playout, converter FIFO, DAC out    2,500      76,200
SPI slave, registers, counters      3,000      38,600
clocks, resets, pad muxes           500        4,600
==================================  =========  ===============================

The estimate gives 23,500 cells before scan and repair, and DESKEW_DEPTH (16 to 64, a multiple of
8) is the parameter that moves the total most. It is set from the synthesized cell count to bring
the chip nearest its planned 30,000 cells. The first synthesis had no clock gates, and at depth 32
it came to 29,893 cells with the four lanes (run 04), with the deskew unit near half of the chip's
standard-cell area, far above its estimate. Clock gates then took the chip's own logic from 24,655
to 15,561 cells, since a gated register needs no hold multiplexer (runs 07 and 08).

=====================  ===========  ======================================  ======================
depth                  clock gates  chip cells with four lanes              made by
=====================  ===========  ======================================  ======================
32                     no           29,893                                  run 04
32                     yes          about 20,600                            run 08, commit 45fa338
64                     yes          about 24,800 (19,687 chip logic and     commit 45fa338
                                    4 x 1,282 lane)
=====================  ===========  ======================================  ======================

With gates in, depth 64 comes nearest 30,000 cells, so the chip uses DESKEW_DEPTH 64. Since 64 is
the top of the range, the planned size of about 30,000 cells is corrected to the measured one, 24,815
cells at synthesis (run 17). The plan's figure assumed registers without clock gates. Logic is never
added or cut to reach a size, so the smaller count stands. Since the
tolerated skew stops growing at depth 32, the deeper FIFOs give no wider skew, only margin against
overflow. Synthesized alone with the same gating, the deskew unit has 4,778 cells at depth 16,
6,787 at depth 32 and 10,797 at depth 64 (run 08, synthesis estimates, not placed).

Protocol models
---------------

The link protocol and the pipeline that reads and writes its state are checked with two Murphi
models, run by ``make model`` (rumur, four threads). Each model's bad states are assertions, and
"from every state the link can return to progress" is a liveness property (from every reachable
state some state that satisfies it is reachable). Every fix of the plan that a model covers can be
turned off by a constant, and ``make model`` also runs those fault variants, which must fail.
Every field that a state does not use is undefined, so idle records do not multiply the states.

The message model (``model/messages.m``) holds the DSP and the chip with a channel each way that
loses messages and corrupts them (a corrupted packet reaches the chip as a bad packet, a corrupted
symbol as a bad symbol, a corrupted answer is lost). The DSP sends packets within its window, may
cut one by a stomp, answers retry with restart-from-retry, and answers not-accepted, an answer it
does not expect and its own time-out with link-request. The chip follows the accept rules, with
the buffer's fit as a free choice. A lane failure narrows the link once and for good, and one
link_reset may come at any time. The model checks that the DSP releases only packets the chip
committed, that the chip commits exactly the DSP's packets in order and once each, that the answer
queue never overflows, that no state receives a message it does not expect, and that from every
state the link can get every sent packet released and go idle.

The ackID space is cut to 4 and the window to 3, keeping the chip's ratio (window = ackIDs - 1).
That is the smallest size at which a retried or stomped packet has other packets in flight behind
it while the ackIDs wrap within one recovery, so a stale ackID meets the expected one. The answer
queue has window + 1 entries, as in the chip. Window 4 over 5 ackIDs also passes (847,160 states,
10 s).

The pipeline model (``model/pipeline.m``) runs the framer, accept unit and buffer manager one
rule firing per core clock edge, with the deskew output register, the framer's packet table, the
verdict register, the accept state, the expected ackID and the committed, speculative and read
pointers, over an 8-word ring with packets of 4 and 5 columns and 2 ackID values. Each edge takes
any column (none, start, data with a chosen ackID, length or CRC verdict, stomp, restart,
link-request, bad symbol), may free the oldest committed packet, and may assert play_reset or one
link_reset. A reference decides every column at once in column order, and every answer of the
pipeline must equal the reference's next one. The model checks that no write reaches a committed
word not yet played, that every committed packet was written whole by itself from the committed
pointer, that the playout frees packets in commit order, that the pointers stay in order, and that
from every state a packet can be accepted. A cover point shows that a header is taken in the edge
after the previous packet's decision.

==========================  ==========  ============  ======  ==========================================
model run                   states      rules fired   time    result
==========================  ==========  ============  ======  ==========================================
messages                    203,760     1,058,824     2 s     no error
pipeline                    685,568     13,228,800    81 s    no error, cover hit 512 times
lost_retry (R4 off)         20,968      82,288        1 s     liveness violated
link_reset_ackid (C4 off)   8,984       31,359        0 s     released a packet never committed
width_once (C2 off)         125,584     587,400       2 s     liveness violated
base_at_sop                 6,832       81,698        1 s     pointers out of order
header_early                27,312      356,329       0 s     write into unplayed committed data
==========================  ==========  ============  ======  ==========================================

The fault variants run on four threads, so their state counts and traces vary a little from run to
run. Each counterexample is a testbench case (the list of protocol model counterexamples in the test
cases).

What the models found and decided
---------------------------------

The message model confirms R4, C2 and C4 as the plan had them: with link-request leaving the
stopped state, a lost retry or restart ends the link for good; with one width status symbol after a
narrowing, its loss leaves the DSP striping over four lanes for good; with the expected ackID
cleared by link_reset, a link-response names packets that were never committed and the DSP drops
them. The fixed protocol passes. The queue check shows that with one link-request outstanding the
answer queue never holds more than the window, so the 32 entries leave one spare.

The pipeline model shows two rules that the plan leaves implicit. The write base of a packet must
be taken from the committed pointer when column 0 is taken, never at the start symbol, because a
short packet's start symbol reaches the framer in the same edge as the previous packet's decision
(edge 2), when the committed pointer is still the old one. And column 0 must not be written before
column 1 gives the fit, because with a full ring it lands on the oldest unplayed word. The framer
therefore holds each column for one edge and writes it on the next, starting with column 0 in the
edge that decides the fit, so a packet's last word is written in its decision edge. Symbols pass
the same two stages as packet verdicts, so an answer and a link-response never reach the queue in
one edge, and a link-request right after a packet is answered with the ackID that the packet's
decision has just set.

The models needed these decisions, which the interface specification adopts. A stomp or a start
symbol that cuts a packet before its column 0 is answered with the expected ackID. A bad symbol
inside a packet ends the packet in every state. The DSP's time-out is longer than a round trip, so
in the model it expires only when both channels are empty, and the DSP has one link-request
outstanding at a time. The DSP treats an answer whose ackID is not its oldest unanswered packet as
an error and sends link-request.

What the models leave out
-------------------------

The message model has no timing, so it checks neither the time-out's length nor the answer rate.
It treats a packet as one message (a symbol inside a packet is a packet cut short), reorders
nothing, models ret_reset only as the loss of answers, lets a lane fail only once and a link_reset
come only once per run, and tags packet data modulo 8. It models the DSP as the chip expects it to
behave and does not check the DSP's own recovery beyond that.

The pipeline model leaves out the lanes and deskew (columns arrive in x4 at one per edge at most),
the SRAM's write and read latency, bank conflicts, the playout's reads and the converter FIFO
(freeing a packet is one free choice), the CRC arithmetic (a verdict is a free choice at the last
column), sample counts above 2, and the counters. It has 2 ackID values, so an ackID error is only
ever the other value.
