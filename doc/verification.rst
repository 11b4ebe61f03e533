Chip-level verification
=======================

The chip testbench (``tb/lrx_chip_tb.sv``) drives ``lrx_chip`` through its pins only. It was
written from the interface specification, not from the RTL. A DSP link partner model stripes
characters over the four lanes with the DDR pin timing, reads the return lane, keeps the ackID
window and recovers from lost answers. An SPI master reads and writes the registers, and a DAC
scoreboard checks every sample at the converter pins. A Python reference model of the link
(``model/lrx_model.py``) generates the expected answers, samples and counter values for the error
and stomp scripts, and the 8b/10b tables and check vectors that the testbench loads.

Testbench parts
---------------

================  ===================  ==================================================================
part              file                 function
================  ===================  ==================================================================
top               lrx_chip_tb.sv       clocks, rst_n, the runs, register checks, figures, watchdog
DSP partner       lrx_tb_dsp.sv        lane clocks and data, idle sequence, column scheduler, ackID
                                       window, answers, time-out, return-lane receiver
SPI master        lrx_tb_spi.sv        mode 0 frames at 100 ns, MISO low outside the data bits
DAC scoreboard    lrx_tb_dac.sv        samples and frames at dac_clk_out, throughput window
shared            lrx_tb_pkg.sv        CRC-5, CRC-16, packet builder, sample values, check counting
================  ===================  ==================================================================

The lane clocks run at 20 ns with +37 to +43 ppm, each with its own phase. Lane data changes 1.0,
4.0, 2.0 and 3.0 ns after each edge on lanes 0 to 3, the two limits of the input window. Every run
starts the lanes with a random skew of 0 to 3 characters and a random character boundary (rising
or falling edge). ref_clk runs at 20 ns less 25 ppm, dac_clk at 11.11 ns (40 ns in the retry run,
or as ``+dac_period_ns`` gives) and core_clk at the period given by ``+period_ns``. spi_sclk
toggles only during frames. The spi run stops dac_clk twice, low, for a few microseconds.

Every run powers up with rst_n high and spi_cs_n low for 1 ns, then asserts rst_n and raises
spi_cs_n before the run itself starts. The SPI clears are low from then on until the first frame,
and spi_sclk does not toggle in between, so a clear that was low from time zero would have no edge.
A simulator's flop that clears only on that edge then keeps its random start state, where silicon
clears it while the level is low. The spi run would lose its first frame, because a frame-start flag
left at 1 looks like a frame cut by rst_n, and spi_miso could stay 1 through the first reset.

The DSP sends a column per character time in x4, and spreads a column over two or four character
times in x2 and x1, as the width status symbol tells it. Idle is /K/ and /R/ from an LFSR with /A/
16 to 31 columns apart. Back-to-back packets carry no idle, so the DSP forces an /A/ between
packets after 256 characters without one and a clock compensation sequence after 4800 columns.
It starts packets only after the chip has sent a width status and the STATUS register reports
the lanes aligned. It keeps at most 31 packets unanswered. On retry it sends restart-from-retry
and replays from the retried packet. On not-accepted, or after 8 us without an answer (5 us in
the reset runs), it sends link-request/input-status and replays from the ackID in the
link-response.

The DAC scoreboard knows each packet's sample count by its sequence number, and every sample is a
function of the sequence number and index, so a sample never equals its neighbour in a packet.
A frame must start the next packet in sequence. A repeated value inside a packet is a converter
underflow, and any other value is a mismatch. Gaps in the sequence are allowed only around a reset
that drops queued packets.

The return-lane receiver locks on K28.5, checks the running disparity, CRC-5, stype1 = NOP and
cmd = 0 of every symbol, /A/ spacing (at least 16 characters, at most 31 idle characters and one
compensation sequence between two /A/), and a width status after every clock compensation
sequence, no more than 4144 characters apart. A width status outside a compensation sequence must
name a new width or lane set.

The top checks the pin timing of the outputs at zero delay. ret_d changes only at rising ref_clk
edges and the DAC pins only at rising dac_clk edges, except to their reset value when a reset
asserts. spi_miso rises only at a falling spi_sclk edge, and ret_clk_out and dac_clk_out rise
only while their source clock is low. The spi run switches test_mode once, and these checks are
off from then until the chip reset that follows.

The tolerated skew is one named parameter, ``SKEW_LIMIT_CHARACTERS``, set to the specification's
26 characters (520 ns) for the chip's deskew depth of 64.

For lane tests the DSP has a few idle patterns of its own, sent only where the specification lets
no character reach the deskew (a lane out of sync, or link_reset held). After a lane_reset it can
send /K/ only at one running disparity, with D3.0 between them, because /K/ alone alternates its
disparity. It can send four D2.0 and a /K/ over and over, which, taken half a character late,
shows a comma at another offset every fifth character and decodes in error only once in five
characters. It can send two /K/ and a code error over and over. It can also put a code from the
reference model in place of one idle character, a misplaced 8b/10b sub-block (D3.0 with the
4b sub-block of the other disparity, and D11.7 and D20.7 with the primary x.7 where the alternate
is due).

Runs
----

Each run is one plusargs entry. A run passes when its last line is BENCH PASS. A failed check
prints MISMATCH with its time, and every run has a watchdog on simulated time (600 us, 900 us for
the long recovery runs and 2.5 ms for workload and retry).

=====================  ============================================================  ================
run                    what it checks                                                review findings
=====================  ============================================================  ================
test=workload          Six latency probes (1, 2, 3, 64, 127 and 128 samples) with    R3, R8, R9
                       the ring empty: LATENCY over SPI against the pin-to-pin
                       time, then back-to-back 128-sample packets until the ring
                       is full and retries run, every sample checked, FIGURE msps
                       over the steady window and FIGURE latency_cycles
test=errors            The model's error script (CRC-16, CRC-5, malformed symbol,    R1, C3
                       ackID, count over 128, packet cut by a start-of-packet,
                       stray data columns in the normal and error-stopped states,
                       cause priorities, ignored symbols, /PD/ delimiter), every
                       answer, sample and counter; then bad CRC-16 packets in
                       closed loop, a corrupted idle before a start-of-packet
                       symbol, and a data character lost on lane 1 (not-accepted,
                       no realignment, no lane failure); a count over 128 with the
                       columns of its low seven bits, and a count of 256 with all
                       131 columns (cause 5, LENGTH_ERRORS +1 each); with
                       link_reset held, a slip of half a character on every lane
                       (lane_sync back, 1 to 12 lane errors each) and commas two
                       at a time between code errors (no lock); then 16
                       misplaced sub-blocks in idle (exactly one lane error and one
                       IDLE_ERRORS count each, no realignment)
test=retry             dac_clk at 40 ns so the ring fills in about 80 us: 1- to      R3
                       48-sample packets with a 31-packet window, BUFFER at the
                       first retry, at least 20 retries and up to 4 packets in
                       flight behind a retried one, every sample, no underflow,
                       RETRIED, ACCEPTED, DISCARDED against the packets sent
                       behind retried ones
test=stomp             The model's stomp script (stomp in and outside a packet,      R3
                       retry-stopped state, restart and link-request inside a
                       packet), then 80 packets with 30% stomped at a random
                       column, packets in flight behind a stomped one
test=lost_answers      Accepted lost inside a stream and at its end, retry,          R4, C2
                       not-accepted and link-response lost, each recovered by the
                       time-out; the width status after lane_reset[3] lost, then
                       recovered from the one after clock compensation
test=short_packets     700 1-sample packets with a 31-packet window, every answer    R2
                       accepted in order, no time-out, no answer drop
test=lane_failure      Lane 2 loses sync (x2 on lanes 0 and 1), lane 1 loses sync    C1, C2, C3
                       (x1 on lane 0), link_reset back to x4, then lane 3's clock
                       stops five times (x2 on lanes 0 and 1), the first time
                       with the width status lost; after each narrowing a phase
                       with no error or time-out allowed, /PD/ delimiters, NOP and
                       end-of-packet symbols inside packets, stomps, one
                       corrupted idle on an active lane, and in x2 and x1 a data
                       character in idle before a start-of-packet; lane 2's clock
                       stops (x2 on lanes 0 and 1), lane 1 then loses sync (x1 on
                       lane 0, LANE_FAILS +1, never x2 on lanes 2 and 3), and a
                       link_reset while lane 2 is stopped trains x2 on lanes 0
                       and 1 with no x4 announced
test=skew              Six chip resets with lanes 0 and 3 exactly 26 characters      R1, C3
                       apart in either direction, lanes 1 and 2 in between, both
                       character boundaries; packets, then one corrupted idle
                       before a start-of-packet (IDLE_ERRORS and lane errors +1,
                       REALIGNS and LANE_FAILS unchanged)
test=resets            In mid-traffic: link_reset, link_reset with the link quiet    R5, R6, C4
                       (ACKID kept, BUFFER 0), ret_reset (ret_d zero), play_reset
                       three times (PLAY_DROPS against the packets skipped, restart
                       at a frame), each lane_reset (x2 on the other pair), rst_n
                       for 100 ns; each at its minimum length with an SPI frame
                       right after it
test=resets_together   Six rounds from random times of random CONTROL reset sets,    R5
+seed=1                some with rst_n inside the frames; recovery and the sample
                       order after each
test=spi               First frame after rst_n is a write read back, ID,             R6, C4
                       read-only and unmapped addresses, a 31-clock frame, counter
                       and LATENCY clears, writes during link_reset and ret_reset,
                       a write read back in the first frame after each soft reset,
                       rst_n inside a write frame, a packet sent right after the
                       width status; LATENCY over 64 cycles behind a stopped
                       converter clock, and four packets queued behind it played
                       in full; every lane relocks on commas of one
                       disparity, negative then positive; a write frame in capture
                       mode (test_mode 1, clocked by core_clk) reaches CONTROL
test=lane_failure      As test=lane_failure, with other skews, phases and times      C1, C2, C3
+seed=1
=====================  ============================================================  ================

R7, R10, R11 and C5 are covered by the scan, floorplan and timing checks, not by this testbench.

Results
-------

The runs below were made by the sign-off's bench check (``--only lock,design,bench``) on the RTL at
the time of writing. Wall times are per run on one thread, with four runs at a time on a shared
machine (load about 20 of 15 cores). All twelve runs took 14.7 s together.

=====================  ======  =============  ========
run                    result  simulated      wall
=====================  ======  =============  ========
test=workload          pass    1181 us        3.5 s
test=errors            pass    462 us         1.1 s
test=retry             pass    330 us         0.8 s
test=stomp             pass    185 us         0.6 s
test=lost_answers      pass    190 us         0.6 s
test=short_packets     pass    171 us         0.6 s
test=lane_failure      pass    696 us         2.3 s
test=skew              pass    309 us         0.8 s
test=resets            pass    320 us         1.1 s
test=resets_together   pass    156 us         0.4 s
test=spi               pass    322 us         0.9 s
test=lane_failure      pass    526 us         1.9 s
+seed=1
=====================  ======  =============  ========

The workload run gives FIGURE msps 90.01 over a 1045 us window with no underflow (the converter
clock allows 90.009) and FIGURE latency_cycles 9. The retry run fills the ring in 78 us (BUFFER
2045 words) and ends with 56 retries, up to 4 packets in flight behind a retried one and
DISCARDED 107. The converter clock stopped for 833 ns after a packet's last column gives LATENCY
101 cycles. The half-character slip costs each lane 4 error characters.

The same runs with other seeds pass: test=lane_failure with ``+seed=1`` to 6, 11 and 12, test=errors
and test=spi with seeds 1 to 4, test=retry and test=skew with seeds 1 to 3, and test=workload,
test=stomp and test=resets with seeds 1 to 4 (each run once by hand, outside the sign-off, with the
run's test as it stands).

==============================  ==============  ================  =======  ========
sign-off check                  level           result            bar      survivors
==============================  ==============  ================  =======  ========
mutants, all modules            lrx_chip        26 of 30 (86.7%)  26       4
mutants, control logic          lrx_chip        17 of 20 (85%)    14       3
mutants, all modules            lrx_lane        28 of 30 (93.3%)  26       2
mutants, control logic          lrx_lane        18 of 20 (90%)    14       2
coverage, lines                 lrx_chip        99.2% of 1477     90%
coverage, branches              lrx_chip        98.3% of 636      90%
coverage, lines                 lrx_lane        100% of 229       90%
coverage, branches              lrx_lane        99.1% of 114      90%
==============================  ==============  ================  =======  ========

These figures come from ``signoff run signoff/lrx_chip.toml --only mutants`` and ``--only
coverage``, and the same with ``signoff/lrx_lane.toml``, on the same runs. The chip's figure for all
modules sits exactly at its bar. After the power-up above was added, both levels gave the same
mutants with the same verdicts, and the chip the same coverage (``--only
lock,design,bench,mutants,coverage`` for the chip, ``--only lock,design,bench,mutants`` for the lane).

The sign-off's gate-level simulation runs every run from three random start states and from all
ones. With the power-up, ``signoff run signoff/lrx_lane.toml --only gatesim`` passes all twelve runs
from all four starts on the lane's synthesized and routed netlists, inside the chip's RTL. Before it,
test=spi and test=skew failed there. ``signoff run signoff/lrx_chip.toml --only gatesim`` passes all
twelve runs from all four starts on the chip's synthesized netlist. The chip's final netlist was not
simulated, because the sign-off could not read the chip's routed DEF, which has pad, corner, filler
and bond pad cells whose LEF the chip's sign-off configuration does not name.

The survivors at chip level are a flipped bit of the playout's pending-count register, lane 2's
valid forced high where the deskew judges whether a lane delivers again, the converter FIFO's
write-pointer synchronizer without its reset, a stuck bit in the width status crossing's change
compare, the /PD/ compare in the narrow column start stuck true, the count's top bit ignored where
the framer sizes a packet, and rst_n stuck low in the SPI clear's capture-mode term. For the last
three a test was written (a data character in x2 and x1 idle, counts over 128 of either length, a
write frame in capture mode) which the real RTL passes and which does not catch them. At lane level
the survivors are the lane clock inverted at its mux, char_valid and the lane_sync synchronizer's
first stage without reset, and the comma count's clear value. We expect the lost resets not to
show at the pins, since a reset lasts at least two edges of its clock, within which each of these
flops takes a cleared value from the stage or FIFO ahead of it. The lane captures both clock edges,
so an inverted lane clock only moves the character boundary, which comma alignment finds either way.

Reference model and cases
-------------------------

``python3 model/lrx_model.py`` runs the model's self-test: the 8b/10b codes against hand-worked
codes and a 20,000-character round trip with running disparity, CRC-5 of 19 zero bits (00111,
worked through the register by hand), CRC-16 of "123456789" (0x29B1), symbol and packet formats,
x4, x2 and x1 striping through the lane and deskew models, and the accept rules.
``python3 tests/gen_cases.py`` runs that self-test and writes the files in ``tests/cases/``:

==================  ===========================================================================
file                contents
==================  ===========================================================================
code_8b10b.hex      8b/10b code of each byte, K flag and running disparity
vectors.hex         CRC-5 and CRC-16 check vectors, the two error-injection codes, which are
                    balanced and keep the running disparity whole or by sub-block, and four
                    misplaced sub-blocks with the running disparity before and after each
errors.hex          column script of test=errors with the model's answers, samples and registers
stomp.hex           column script of test=stomp, likewise
==================  ===========================================================================

The model takes the ring as never full, so the scripts stay far below 2048 words. Where the
specification leaves a counter open, the script accepts a range: DISCARDED for the packet after a
cut one and for a packet cut by a bad control symbol in the normal state, and ACKID_ERRORS and
CRC16_ERRORS for packets with two faults.

Limits
------

A converter underflow cannot be forced from the pins, since the playout outruns the converter, so
UNDERFLOWS is only checked to stay at zero. Counter saturation at 0xFFFF is not reached, and neither
is a play_reset that drops more than 63 packets. REALIGNS is only checked not to move on a
corrupted idle. ANSWER_DROPS is checked at zero in clean runs, but not counted after ret_reset or
link_reset. The DSP's /A/ gap inside back-to-back packets (up to 256 characters) exceeds the idle
sequence's 31 columns. The slip and misplaced sub-block checks count error characters exactly, so
they take the running disparity after a code error sub-block by sub-block, as the reference model
does. The specification leaves that choice open. The capture-mode frame drives spi_cs_n and spi_mosi
from the top, and test_mode is otherwise low. scan_en is low throughout.
