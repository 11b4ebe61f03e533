Electrum-LRX interface specification
====================================

Electrum-LRX receives sample packets from a DSP on four lanes, answers each packet on a return
lane, and plays the samples into a DAC. This document gives what is seen at every pin and register,
fully enough to build a testbench from. The design behind it is described in the specification.

Pins
----

The bond list gives every pad's side, order and package lead. The pad order never changes.

=======================  ====  =====  ==========================  ================================================
pin                      dir   width  timed to                    use
=======================  ====  =====  ==========================  ================================================
lane0_d .. lane3_d       in    5      laneN_clk, both edges       lane data, two half characters per clock
lane0_clk .. lane3_clk   in    1                                  lane clocks, 50 MHz
dac_d                    out   16     dac_clk_out                 DAC sample, two's complement as received or
                                                                  offset binary (CONTROL bit 3)
dac_frame                out   1      dac_clk_out                 high with the first sample of a packet
dac_clk_out              out   1                                  dac_clk inverted and delayed
dac_clk                  in    1                                  converter clock, up to 90 MHz
ret_d                    out   5      ret_clk_out                 return lane, five bits per ref_clk cycle
ret_clk_out              out   1                                  ref_clk inverted
ref_clk                  in    1                                  link reference, 50 MHz
spi_sclk                 in    1                                  SPI clock, up to 10 MHz, mode 0
spi_cs_n                 in    1                                  SPI chip select, active low
spi_mosi                 in    1      spi_sclk rising             SPI data in
spi_miso                 out   1      spi_sclk falling            SPI data out, 0 while spi_cs_n is high
core_clk                 in    1                                  core clock, 133 MHz
rst_n                    in    1                                  chip reset, asynchronous, active low
test_mode, scan_en       in    1                                  test controls, 0 in use
=======================  ====  =====  ==========================  ================================================

In scan test the 16 scan chains enter on lane0_d to lane2_d and lane3_d[0] and leave on dac_d.

Lanes
-----

Each lane carries 8b/10b characters (IEEE 802.3 clause 36 code tables) with its own running
disparity, which starts negative after sync. A character's bits go in the order a, b, c, d, e, i,
f, g, h, j. On each lane clock edge the pins carry five bits, the earlier on lane_d[0]. The rising
edge carries one half and the falling edge the next, and a character may start on either edge.
Lane data changes 1.0 to 4.0 ns after each lane clock edge.

=========  ========  ===================================================
character  code      use
=========  ========  ===================================================
/K/        K28.5     comma and idle, dropped after alignment
/R/        K29.7     idle, dropped
/A/        K27.7     alignment, kept for the deskew
/SC/       K28.0     start of a control symbol column
/PD/       K28.3     start of a control symbol column (same meaning)
=========  ========  ===================================================

Any other K code is a code error. A code or disparity error gives an error character (err = 1,
k = 0, data 8'h00), which is kept. A lane locks when it finds K28.5 (either disparity) three times
at the same one of its 10 bit offsets with no code error between them. It loses lock after 4 code
or disparity errors within 16 characters (the error count rises by one for each error and falls by
one after 4 clean characters, never below 0), or when K28.5 appears at one other offset three times
in a row.

The lane counts every character, dropped or kept, since the last /A/. Every kept character carries
the count at that character. An /A/ carries its distance from the previous /A/ modulo 32, and the
count then restarts at 0. Before the first /A/ after sync the count starts at 0 at sync. For
example /A/ /K/ /R/ /SC/ gives the /SC/ the count 3.

The DSP sends idle as columns of /K/ or /R/ (pseudo-random), the same character on every lane in a
column, with /A/ columns 16 to 31 columns apart (pseudo-random) and the clock compensation sequence
/K/ /R/ /R/ /R/ at least every 5000 columns.

Link width and deskew
---------------------

At training the chip aligns the lanes on /A/ columns whose counts agree over two successive /A/. The
link tolerates 26 characters (520 ns) of skew between its earliest and latest lane, at the chip's
DESKEW_DEPTH of 64. After training a lane whose count runs one behind holds an extra character,
which is dropped and counted in IDLE_ERRORS. A lane whose count runs one ahead has lost a character,
which becomes an error character in that column. Where the lanes split evenly, as the two lanes of
x2 always do, a lane whose head is an error character is the odd one, and otherwise the lane ahead
has lost a character. Any other count mismatch, or an /A/ column whose
lanes disagree, retrains the link (REALIGNS). The one or two characters that the deskew drops alone
before it finds such a mismatch count in IDLE_ERRORS too. An error character between columns outside
a symbol or packet is dropped and counted in IDLE_ERRORS. Error characters on three or four lanes of
one column may retrain the link or reach the framer as a column.

A lane fails when it loses sync, fails to realign, or overflows its deskew FIFO. On an overflow the
active lanes whose FIFOs are empty fail, since they have stopped delivering, or the overflowing
lane if no FIFO is empty. A failed lane does not fail again before it is used again, so LANE_FAILS
counts it once, and a lane_reset of a failed lane adds nothing. A failed lane is used again only at
the next training (link_reset or rst_n). The link then trains to the widest width its good lanes
allow. With no lane left, the link trains on the first failed lanes that deliver in sync again, and
the others wait for the next training.

=====  ===============================  ==================================================================
width  lanes                            column
=====  ===============================  ==================================================================
x4     all four                         one character from each lane, lane 0 in byte 0
x2     lanes 0 and 1, else 2 and 3      two successive character pairs, bytes 0 and 1, then bytes 2 and 3
x1     lowest good lane                 four successive characters, bytes 0 to 3
none   no good lane                     nothing, the chip waits for any lane
=====  ===============================  ==================================================================

In x2 and x1 a column starts at /SC/ or /PD/, and inside a packet columns follow back to back.

The chip reports the width and the active lanes of a trained link only, in STATUS and in the width
status symbol of the return lane. While the link trains, link_width reads 0 (none) and lane_active
reads 4'b0000. After rst_n the DSP therefore sees the width go from none to x4 once the lanes are
aligned, and a retraining reads none until it has finished.

Control symbols
---------------

A control symbol fills one column: /SC/ or /PD/ in byte 0 and 24 bits in bytes 1 to 3, MSB of
byte 1 first.

========  ======  =================================================
field     bits    contents
========  ======  =================================================
stype0    23:21   answer type (chip to DSP), ignored from the DSP
param0    20:16   ackID or lanes
param1    15:11   cause, status or width
stype1    10:8    request type (DSP to chip), 7 (NOP) from the chip
cmd       7:5     link-request command, 0 from the chip
crc5      4:0     CRC-5 of bits 23:5
========  ======  =================================================

The CRC-5 uses the polynomial x^5+x^4+x^2+1 with the register preset to 5'b11111, over the 19 bits
stype0 to cmd, MSB first, with no final inversion. A symbol with a wrong CRC-5, or with a K or error
character in bytes 1 to 3, is a bad symbol. Outside a packet, a column whose byte 0 is an error
character is a bad symbol too.

=======  =======================  ==============================================================
stype1   from the DSP             effect
=======  =======================  ==============================================================
0        start-of-packet          a packet follows
1        stomp                    cuts the packet in progress
2        end-of-packet            optional after a packet's last column, ignored
3        restart-from-retry       ends retry-stopped
4        link-request             asks for the expected ackID (any cmd is taken as input-status)
5, 6     reserved                 ignored
7        NOP                      ignored
=======  =======================  ==============================================================

=======  ===================  =================================  ===============================
stype0   to the DSP           param0                             param1
=======  ===================  =================================  ===============================
0        packet-accepted      ackID                              0
1        packet-retry         ackID                              0
2        packet-not-accepted  ackID (see the accept rules)       cause
6        link-response        expected ackID                     5'b10000 (port OK)
7        width status         {lane_active[3:0], 1'b0}           0 none, 1 x1, 2 x2, 4 x4
=======  ===================  =================================  ===============================

Not-accepted causes are 1 (unexpected ackID), 2 (bad control symbol), 4 (bad CRC-16) and 5 (bad
length: a count over 128, or a packet cut short by a start-of-packet).

Packets
-------

A packet follows a start-of-packet symbol and is 4 to 67 columns, MSB of byte 0 first.

========  ======================================================================================
column    contents
========  ======================================================================================
0         ackID[4:0], reserved[1:0], crf, prio[1:0], tt[1:0], ftype[3:0], destID[7:0], srcID[7:0]
1         streamID[7:0], count_minus_one[7:0], sequence[15:0]
2 .. n    samples, sample i in bytes 0 and 1 (big-endian), sample i+1 in bytes 2 and 3; an odd
          count leaves bytes 2 and 3 of the last sample column zero
last      CRC-16 in bytes 0 and 1, bytes 2 and 3 zero (not checked)
========  ======================================================================================

Only the ackID and count are interpreted, and the other header fields are stored and ignored.
The sample count is count_minus_one + 1, from 1 to 128, and the packet has (count + 1)/2 + 3
columns, rounded down. A packet with a count over 128 is decided at its column 1, and the data
columns after it are dropped uncounted up to the next control symbol. The CRC-16 uses the CCITT
polynomial 0x1021, preset 0xFFFF, MSB first, with no reflection and no final XOR, over every bit of
columns 0 to n with the first 6 bits (the ackID and the first reserved bit) taken as zero. A packet
with an error character in columns 0 to n, or in bytes 0 and 1 of its last column, is answered as a
bad CRC-16.

Inside a packet, stomp, restart-from-retry, link-request and a bad symbol end the packet. NOP,
reserved types and end-of-packet are ignored and do not count as columns. A start-of-packet inside
a packet ends it with a length error and starts a new packet, which the error-stopped link then
discards. A data column outside a packet is ignored and counted in LENGTH_ERRORS.

Accept rules
------------

The chip is in one of three states: normal, retry-stopped and error-stopped. It keeps a 5-bit
expected ackID, which only rst_n clears. A packet is decided in the cycle after its last column.

================================  ==============  ======================================  ==============
event, in the normal state        answer          effect                                  next state
================================  ==============  ======================================  ==============
packet, bad length                NACC cause 5    discarded                               error-stopped
packet, bad CRC-16                NACC cause 4    discarded                               error-stopped
packet, ackID not expected        NACC cause 1    discarded                               error-stopped
packet that does not fit          RTY             discarded                               retry-stopped
packet otherwise                  ACC             committed, expected ackID + 1 mod 32    normal
stomp inside a packet             RTY             packet discarded                        retry-stopped
start-of-packet inside a packet   NACC cause 5    packet discarded                        error-stopped
bad symbol                        NACC cause 2    packet in progress discarded            error-stopped
restart-from-retry                none            packet in progress discarded            normal
link-request                      LRESP           packet in progress discarded            normal
stomp outside a packet            none            ignored                                 normal
================================  ==============  ======================================  ==============

The checks of a packet go in the order of the table, so a packet with a bad length and a bad CRC is
answered cause 5 and counts in LENGTH_ERRORS alone. Answers to a packet carry the packet's ackID. A not-accepted for a bad symbol
carries the expected ackID, and so do a retry for a stomp and a not-accepted for a start symbol
that cut a packet before its column 0.

In a stopped state packets are discarded without an answer and write nothing. A packet that ends in
a stopped state counts in DISCARDED alone, whatever its faults. A bad symbol there is
counted in CRC5_ERRORS and otherwise ignored. DISCARDED counts every packet that ends without an
answer of its own: each packet that ends in a stopped state, and each packet that a
restart-from-retry, a link-request or a bad control symbol ends, in any state. Restart-from-retry
ends retry-stopped only. Link-request is answered in every state and returns the link to normal, so
a lost answer costs the DSP one time-out. The DSP must keep at most 31 packets unanswered.

The buffer is a 2048-word ring that keeps whole packets, CRC word included. A packet fits when its
length, known at column 1, is at most the free words (2048 less the committed words not yet played).
Nothing fits while link_reset or play_reset is asserted. A packet whose column 1 arrives while
play_reset is asserted, or which sees play_reset in any cycle from its column 1 to its decision,
does not fit and is answered retry. A packet that does not fit, and every packet in a stopped state,
writes nothing, so a packet is never written over unplayed data.

Return lane
-----------

The return lane is one 8b/10b lane with its own running disparity. The chip launches five bits on
each rising ref_clk edge, ret_d[0] first in serial order, the first half of a character and then
the second, so one character takes two ref_clk cycles (25 M characters/s). ret_clk_out is ref_clk
inverted, and the DSP samples on its rising edge. The data changes from 9 ns before to 6 ns after
the falling edge of ret_clk_out at the pins.

Between answers the chip sends /K/ and /R/ (pseudo-random) and /A/, and the clock compensation
sequence /K/ /R/ /R/ /R/ every 4096 characters. A width status symbol follows every clock
compensation sequence, and one more is sent within 1 us when the reported width or active lanes
differ from those of the last symbol sent. Successive /A/ are 16 to 31 characters apart, counting
the later /A/, so an /A/ at character n is followed by the next one at n + 16 to n + 31. A clock
compensation sequence with its width status symbol can delay one /A/ by up to 8 characters.

An answer is /SC/ and three bytes (160 ns), and answers are sent in queue order. An answer never
splits an /A/ or a compensation sequence, so a steady stream of answers goes out at 5.88 M
answers/s, and the /A/ characters and compensation sequences take the rest of the lane's time. The
answer queue holds 32 answers. An answer that meets a full queue, or arrives while the queue is in
reset, is lost and counted in ANSWER_DROPS. Answers that a ret_reset or link_reset flushes from the
queue are not counted. During ret_reset ret_d is 5'b00000 every cycle and
ret_clk_out keeps running.

DAC port
--------

The chip sends one sample per dac_clk cycle. dac_frame is high with the first sample of each
packet. dac_clk_out is dac_clk inverted and delayed by about 2 ns, and dac_d and dac_frame change
from 4.55 ns before to 0.55 ns after its falling edge at the pins, for a 90 MHz converter clock
(output delay 5.0 ns, hold 1.0 ns, 10 pF). When no sample is ready the port holds the last sample
with dac_frame low. A cycle without a sample after a packet's first sample and before its last
counts one underflow, and gaps between packets are not counted.

The samples leave in the format that CONTROL bit 3 (offset_binary) selects. At 0 they leave as
received, in two's complement. At 1 every sample leaves with bit 15 inverted, which is offset
binary: a received 0x0000 leaves as 0x8000, 0x7FFF as 0xFFFF and 0x8000 as 0x0000. dac_frame, the
latency, the throughput and every counter are the same in both formats. Where the port holds its
reset value (see Resets) it rests at mid-scale of the selected format, dac_d = 0x8000 with the bit
at 1 and 0x0000 with it at 0, with dac_frame low.

The DSP is expected to change the format while play_reset is asserted, so that no packet plays
across the change. A change at any other time is still clean. It reaches the pins within four
dac_clk edges after the write takes effect (see SPI), and every sample leaves whole in one format.
The samples before the change are all in the old format and those after it in the new one, so a
packet that is playing at the time changes format between two of its samples. While test_mode is
high the select is off and dac_d is two's complement.

With the ring empty, the first sample of a packet is written into the converter FIFO at most 12
core cycles after its last column leaves the deskew. LATENCY reports the last and the largest such
figure (the last column's cycle counts 0). The bound is counted from the deskew output at every
width. In x2 and x1 a column leaves the deskew two core cycles later after its last character than
in x4, and the latency figures of the testbench are taken in x4.

SPI
---

The SPI port works in mode 0 (MOSI sampled on the rising spi_sclk edge, MISO changed on the
falling edge), MSB first, with 32 clocks per frame while spi_cs_n is low. The frame is a command
byte {read = 1 or write = 0, address[6:0]}, one ignored byte, and 16 data bits. A write takes
effect within 4 core cycles after the 32nd rising edge. A read returns the value captured after
the 8th rising edge. MISO carries the data bits, bit 15 first, on the last 16 clocks (the DSP
samples bit 15 on the 17th rising edge) and is 0 otherwise. In a write frame MISO stays 0. A frame of fewer than 32 clocks is
discarded. The shift logic is cleared while spi_cs_n is high or rst_n is low. A frame that has had
a rising spi_sclk edge when rst_n is asserted is ignored until spi_cs_n rises: its remaining clocks
neither read nor write, and spi_miso stays 0. A frame whose first rising edge comes after rst_n has
risen works normally.

Registers
---------

Registers are 16 bits wide. Unmapped addresses read 0, and writes to read-only registers are
ignored.

===========  ===============  ===============  ======  =====================================================
address      name             access           reset   contents
===========  ===============  ===============  ======  =====================================================
0x00         ID               RO               0x4C52  chip identifier
0x01         CONTROL          RW               0x0000  bit 0 link_reset, bit 1 ret_reset, bit 2 play_reset,
                                                       bit 3 offset_binary, bits 7:4 lane_reset[3:0]
0x02         STATUS           RO                       bits 3:0 lane_sync, 7:4 lane_active, 10:8 link_width,
                                                       11 aligned, 13:12 accept state (0 normal,
                                                       1 retry-stopped, 2 error-stopped)
0x03         ACKID            RO               0       bits 4:0 expected ackID
0x04         BUFFER           RO               0       bits 11:0 committed words not yet played
0x05         LATENCY          RO, write        0       bits 7:0 latency_last, 15:8 latency_max
                              clears
0x08         CRC5_ERRORS      counter          0       bad control symbols
0x09         CRC16_ERRORS     counter          0       packets with a bad CRC-16
0x0A         LENGTH_ERRORS    counter          0       length errors and stray data columns
0x0B         ACKID_ERRORS     counter          0       unexpected ackIDs
0x0C         ACCEPTED         counter          0       packets accepted
0x0D         RETRIED          counter          0       packets answered retry, stomps included
0x0E         DISCARDED        counter          0       packets that end without an answer of their own
0x0F         STOMPS           counter          0       stomp symbols received
0x10..0x13   LANE0..3_ERRORS  counter          0       code and disparity errors of each lane
0x14         IDLE_ERRORS      counter          0       characters dropped alone by the deskew
0x15         REALIGNS         counter          0       retrainings of a running link for a count mismatch
                                                       or a disagreeing /A/ column
0x16         LANE_FAILS       counter          0       lane failures
0x17         UNDERFLOWS       counter          0       converter FIFO underflows inside packets
0x18         PLAY_DROPS       counter          0       committed packets dropped by play_reset
0x19         ANSWER_DROPS     counter          0       answers lost on a full queue or arriving at a queue
                                                       in reset
===========  ===============  ===============  ======  =====================================================

Every write to CONTROL loads bits 7:0 together, offset_binary with the soft-reset bits, and bits 15:8
are ignored and read 0. Software therefore pulses a soft reset by read, modify, write, so that the
write carries the current value of bit 3. With offset binary selected, for example, ret_reset is
pulsed by writing 0x000A and then 0x0008. The same pulse written as 0x0002 and 0x0000 clears
offset_binary with its first write, and the port changes to two's complement, in mid-packet if a
packet is playing. In release 2.0 and earlier bit 3 reads 0 and a write to it has no effect.

link_width reads 0 (none), 1 (x1), 2 (x2) or 4 (x4). Counters are 16 bits, stop at 0xFFFF, and are
cleared by any write to them. The register file and counters are reset only by rst_n. A soft reset
neither clears a counter nor counts in one, so UNDERFLOWS counts no underflow for a play_reset or
link_reset, even one that cuts a packet. An underflow is passed to UNDERFLOWS one dac_clk cycle after
the cycle without a sample, so an underflow in the last dac_clk cycle before a play_reset or
link_reset asserts may go uncounted.

Resets
------

================  ============================================  ===========================================
reset             minimum length                                what it clears
================  ============================================  ===========================================
rst_n             100 ns with every clock running               everything; each domain leaves reset 2 to 3
                                                                of its own clock edges after rst_n rises
lane_reset[i]     one SPI frame (set by one write, cleared      lane i and its elastic buffer; the deskew
                  by a second)                                  fails the lane
link_reset        one SPI frame                                 deskew, framer, accept except the expected
                                                                ackID, ring pointers, playout, converter
                                                                FIFO, answer queue
ret_reset         one SPI frame                                 return transmitter and answer queue
play_reset        one SPI frame                                 playout, converter FIFO, DAC output
                                                                registers
================  ============================================  ===========================================

With test_mode high, rst_n needs no clock. Every domain and both sides of every lane are held in
reset while rst_n is low and leave reset as it rises, even with core_clk stopped. When test_mode
falls two or more core_clk edges after rst_n rose, no domain goes back into reset, and the link
trains as it does after a functional rst_n.

play_reset drops every committed packet whose last sample word has not been read from the ring,
including a packet that is partly played, and PLAY_DROPS counts them. A packet whose words have
all been read is not counted, even if some of its samples were still in the converter FIFO, which
the reset clears.

No port accepts a transfer while the logic behind it is in reset. During link_reset the lanes'
columns are dropped, no packet is accepted and no answer is queued. During play_reset and link_reset
the DAC port holds its reset value, which is mid-scale of the selected format (dac_d = 0x8000 with
offset_binary at 1, else 0x0000, and dac_frame = 0). A lane in reset reports lane_sync = 0.

Only rst_n clears offset_binary, so during and after rst_n the port gives 0x0000 and samples leave
in two's complement. No soft reset changes the bit, although the CONTROL write that asserts or
releases a soft reset loads it like any other write. lane_reset and ret_reset leave the DAC port
running. The SPI port works through every soft reset, because the register file is reset only by
rst_n.
The first cycle after a reset ends may carry a transfer: a column, an answer, a sample or an SPI
frame.

Requests that meet
------------------

==================================================  ==============================================================
requests in one cycle or on one resource             outcome
==================================================  ==============================================================
a ring write and a playout read in one bank          the write wins and the read waits one cycle
a packet's answer and a link-request                 cannot share a cycle, since symbols and packet verdicts pass
                                                     the same two stages; a link-request right after a packet is
                                                     answered after the packet's answer, with the ackID that the
                                                     packet's decision set
a packet's decision and the next packet's            the next packet's ackID, state and write base are taken when
header                                               its column 0 reaches the framer, one edge after the decision
a stomp and a packet's last column                   cannot happen: a column carries a symbol or packet data,
                                                     never both, and one column arrives per cycle
an SPI write to a counter and a counted event        the write wins and the event is lost
an SPI write and a soft reset                        the write completes, because soft resets never reset the
                                                     register file
a change of offset_binary and a sample on dac_d      the sample leaves whole in the old or the new format, and
                                                     every later sample in the new one
a read of a counter and an event                     the read returns the value captured after the 8th clock; the
                                                     event counts after it
a write to LATENCY and a latency measurement         the write wins; the next packet starts a new measurement
an answer and a full answer queue                    the answer is lost and counted in ANSWER_DROPS
an answer and ret_reset or link_reset                the answer is lost and counted in ANSWER_DROPS
lane_reset during training                           the lane fails; the training goes on with the other lanes
                                                     and trains narrower
link_reset during training or in a packet            training restarts when it ends; the packet is lost with no
                                                     answer
play_reset and a packet's decision                   the packet does not fit and is answered retry
lane failure and a packet in progress                the deskew retrains; the packet is cut short, and the next
                                                     control symbol ends it as it ends any packet
two lanes that overflow in one cycle                 every empty active lane fails, else both overflowing lanes
rst_n and an SPI frame in progress                   the frame is ignored until spi_cs_n rises
==================================================  ==============================================================

Where two requests in this table cannot meet, the testbench checks that they never do. Any other
pair of requests in the chip meets on no common address or resource, so their order is free.

Lane block ports
----------------

Each lane is the hard block ``lrx_lane``, placed four times. Its ports carry the following.

==========  ====  =====  ==============================================================================
port        dir   width  contents
==========  ====  =====  ==============================================================================
lane_clk    in    1      the lane clock (laneN_clk)
lane_d      in    5      the lane data (laneN_d)
core_clk    in    1      core clock, also the lane side's clock in test mode
rst_req_n   in    1      resets both sides asynchronously; each side leaves reset through its own
                         synchronizer, or straight from the pin in test mode
test_mode   in    1      test mode
scan_en     in    1      scan shift enable
scan_in     in    1      the lane's scan chain in
scan_out    out   1      the lane's scan chain out
char_valid  out   1      high for one core_clk cycle for each kept character
char_data   out   8      the character's data, held from its char_valid cycle to the next character
char_k      out   1      K character, held as char_data
char_err    out   1      error character, held as char_data
char_count  out   5      the character's count, held as char_data
lane_sync   out   1      the lock on core_clk; falls after the last character kept in lock
==========  ====  =====  ==============================================================================
