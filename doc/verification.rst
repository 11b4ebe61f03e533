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
toggles only during frames. The spi run stops dac_clk twice, low, for a few microseconds, and the
resets run stops core_clk, low, around its capture-mode rst_n.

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
only while their source clock is low. The spi and resets runs switch test_mode, and these checks
are off while test_mode is high, and in the spi run until the chip reset that follows.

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
                       the ring empty, each after the first behind a play_reset:
                       LATENCY over SPI against the pin-to-pin time, 9 cycles (10
                       where a bank conflict is possible) as the latency table
                       gives; then back-to-back 128-sample packets until the ring
                       is full and retries run, every sample checked, FIGURE msps
                       over the steady window and FIGURE latency_cycles; then
                       eight bank conflict candidates (a packet of 4 to 11 words
                       with the next one right behind it), and the three latency
                       cases (shortest, longest, bank conflict) against 12 cycles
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
                       at a time between code errors (no lock, lane errors
                       unchanged); then 16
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
                       lane 0, LANE_FAILS +1, never x2 on lanes 2 and 3), lanes
                       0, 1 and 3 reset with lane 2 still stopped (width none,
                       then a link without lane 2, LANE_FAILS +2), and a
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
                       right after it; then a play_reset and one 5-sample
                       packet, rst_n for 100 ns in capture mode with core_clk
                       stopped, eight capture cycles, and back in functional mode
                       the DAC pins at 0 until the next packet, x4 on every lane
                       in the width status and STATUS, LANE_FAILS, REALIGNS and
                       ACCEPTED 0, then eight packets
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
                       mode (test_mode 1, clocked by core_clk) reaches CONTROL,
                       and a frame that rst_n cut, continued in capture mode
                       with spi_cs_n still low, writes nothing
test=lane_failure      As test=lane_failure, with other skews, phases and times      C1, C2, C3
+seed=1
=====================  ============================================================  ================

R7, R10, R11 and C5 are covered by the scan, floorplan and timing checks, not by this testbench.

Results
-------

The runs below were made by the sign-off's bench check (``signoff run signoff/lrx_chip.toml --only
lock,design,bench -j 2``) on the RTL at the time of writing. Wall times are per run on one thread,
with two runs at a time on a shared machine (load about 4 of 15 cores). All twelve runs took 10.0 s
together.

=====================  ======  =============  ========
run                    result  simulated      wall
=====================  ======  =============  ========
test=workload          pass    1282 us        2.5 s
test=errors            pass    490 us         0.9 s
test=retry             pass    330 us         0.6 s
test=stomp             pass    185 us         0.4 s
test=lost_answers      pass    190 us         0.4 s
test=short_packets     pass    171 us         0.3 s
test=lane_failure      pass    709 us         1.3 s
test=skew              pass    308 us         0.6 s
test=resets            pass    356 us         0.6 s
test=resets_together   pass    156 us         0.3 s
test=spi               pass    327 us         0.6 s
test=lane_failure      pass    724 us         1.3 s
+seed=1
=====================  ======  =============  ========

The test=resets row is from the sign-off's bench check of the change that added its 5-sample packet
and DAC pin check (``signoff run signoff/lrx_chip.toml --only bench,coverage -j 2``), in which all
twelve runs passed and took 10.8 s together. The other rows are from the earlier run.

The workload run gives FIGURE msps 90.01 over a 1045 us window with no underflow (the converter
clock allows 90.009) and FIGURE latency_cycles 9. Its latency cases are 9 core cycles for the
shortest packet, 9 for the longest and 9 for the bank conflict candidates, none of which took a
conflict's extra cycle.

No candidate can take it in x4. The last column's write passes its bank in the cycle before the
read of word 2 is registered, and the next packet's first data column comes at least two columns
later, after the reads of words 2 and 1. The latency table keeps edge 10 for a conflict, but the RTL
has none on this path. We traced this in the RTL bench for the 67-word packet, whose CRC word goes
to bank 2 one cycle before word 2 is read from it.

The retry run fills the ring in 78 us (BUFFER 2045 words) and ends with 56 retries, up to 4 packets
in flight behind a retried one and DISCARDED 107. The converter clock stopped for 833 ns after a
packet's last column gives LATENCY 101 cycles. The half-character slip costs each lane 4 error
characters.

The same runs with other seeds pass: test=lane_failure with ``+seed=1`` to 6, 11 and 12, test=errors
and test=spi with seeds 1 to 4, test=retry and test=skew with seeds 1 to 3, and test=workload and
test=stomp with seeds 1 to 4, each run once by hand outside the sign-off. test=resets passes with
seeds 1 to 6 with its capture-mode rst_n, and again with its 5-sample packet and DAC pin check. The
other runs were repeated by hand before that rst_n was added. The change leaves them as they were
but for the core clock's stop flag, which they never set.

==============================  ==============  ================  =======  ========
sign-off check                  level           result            bar      survivors
==============================  ==============  ================  =======  ========
mutants, all modules            lrx_chip        26 of 30 (86.7%)  26       4
mutants, control logic          lrx_chip        17 of 20 (85%)    14       3
mutants, all modules            lrx_lane        27 of 30 (90%)    26       3
mutants, control logic          lrx_lane        20 of 20 (100%)   14       0
coverage, lines                 lrx_chip        99.2% of 1506     90%
coverage, branches              lrx_chip        98.3% of 639      90%
coverage, lines                 lrx_lane        100% of 230       90%
coverage, branches              lrx_lane        99.1% of 112      90%
==============================  ==============  ================  =======  ========

The table gives release 4.1's figures, from run 61 (``make signoff`` of f2ebdec, whose RTL is the
release's). The lane's draw also has one mutant that the sign-off proved equivalent and replaced. The
paragraphs below tell how the figures of earlier releases were taken.

The chip's mutant figures come from ``signoff run signoff/lrx_chip.toml --only mutants -j 2`` and
its coverage figures from ``signoff run signoff/lrx_chip.toml --only bench,coverage -j 2``, both on
the testbench with the 5-sample packet and the DAC pin check in test=resets. The lane's mutant
figures come from ``signoff run signoff/lrx_lane.toml --only mutants -j 2`` on that testbench too,
and are as they were before it. The lane's coverage figures come from ``signoff run
signoff/lrx_lane.toml --only mutants,coverage -j 2`` on the runs above. Before the DAC pin check,
the chip stood at 28 of 30 and 18 of 20 with the same coverage. Before the capture-mode rst_n was
added to test=resets, the mutant check gave the chip 27 of 30 and 18 of 20 and the lane 28 of 30
and 19 of 20. Before the tests for mutants 0, 13, 109 and 92 were added, the chip had stood at 26
of 30 (exactly its bar) and 17 of 20, and the lane at 28 of 30 and 18 of 20. The lane's draw over
all modules has one more mutant that the sign-off proved equivalent and replaced.
The lane's figures were taken again after the lane unit bench's reset cases were added, with ``signoff run
signoff/lrx_lane.toml --only mutants -j 3`` (28 of 30 and 20 of 20, mutants 8 and 20 surviving, the same
verdict for every mutant of the draw) and ``--only bench,coverage -j 3`` (all twelve runs pass, lines 228
of 228, branches 111 of 112). Unit benches do not move the sign-off's figures, since the sign-off runs
the chip bench only.

The table's figures were taken again on the RTL with the registered underflow (commit 0e440c3), each
check with its own output folder: ``signoff run signoff/lrx_chip.toml --only mutants -j 2`` and
``--only coverage -j 2``, and the same two on ``signoff/lrx_lane.toml``. The mutant figures and
survivors are as before (chip 25, 103 and 108, lane 8 and 20), and so is the lane's coverage. The chip's
coverage now counts 1,480 lines, 1,468 of them reached, and 635 branches, 624 of them reached. Among
the points not reached is the toggle's flip in ``lrx_dac_out``, since no run of the chip bench meets an
underflow. ``signoff run signoff/lrx_chip.toml --only lock,design,bench -j 4`` on the same commit passed
design and bench (all twelve runs), and lock was not applicable, because that checkout had no lock
folder beside it.

The sign-off's gate-level simulation runs every run from three random start states and from all
ones. With the power-up, ``signoff run signoff/lrx_lane.toml --only gatesim`` passes all twelve runs
from all four starts on the lane's synthesized and routed netlists, inside the chip's RTL. Before it,
test=spi and test=skew failed there. ``signoff run signoff/lrx_chip.toml --only gatesim`` passes all
twelve runs from all four starts on the chip's synthesized netlist. The chip's final netlist was not
simulated, because the sign-off could not read the chip's routed DEF, which has pad, corner, filler
and bond pad cells whose LEF the chip's sign-off configuration does not name. These gate-level runs
were made before the tests for mutants 0, 13, 109 and 92, the latency cases, the capture-mode
rst_n and its DAC pin check were added, and were not repeated since.

The 150 MHz grade runs the same twelve runs with ``+period_ns=6.667``, which sign-off adds from the
grade's locked core period (``signoff run signoff/lrx_chip_150.toml --only lock,design,bench``, in CI
beside the 133 MHz runs). All twelve pass with the same latency of 9 cycles and 90.01 MSPS, so no FIFO
depth or threshold depends on the core period. The gate simulation of each grade's sign-off repeats
them on the final netlist at its own period, and ``own-latency`` runs the workload on the final netlist
at both periods (run 64). Mutants and coverage run once, on the one RTL, at 7.5 ns.

Mutants
-------

Release 4.1 changes the accept unit, the deskew's training and reference choice and the return lane,
which redraws the chip's mutants, and the lane's RTL and draw are release 4.0's. On the locked
testbench the chip's draw catches 26 of 30 (exactly the bar) and 17 of 20 (runs 58 to 64, the same
verdict for every mutant in each). Its survivors are 25 and 26 over all modules and 104 and 109 in
control logic, which are release 3.0's 25, 26, 103 and 108 below with the same answers, and 0, 12
and 91, which are new. Mutant 0 is the playout's pending-count bit that test=workload caught before;
the training now ends a few cycles later, and the workload's probe after a play_reset no longer
meets the cycle parity that shows it. Mutants 12 and 91 fall in the accept unit's new reset split.
Each of the three has a unit bench test (the table's rows for release 4.1's draw) that was seen to
fail on a copy of the RTL with the mutant made by hand and to pass on the RTL. The lane's survivors
are 6, 9 and 21 as in release 3.0.

Release 3.0 (run 52, ``make signoff`` of db49cea, on the locked testbench): the chip's draw catches 28
of 30 and 18 of 20, the lane's 27 of 30 (one more proved equivalent) and 20 of 20, with lines at 99.19%
and branches at 98.27% at the chip. The RTL changes of the release moved the mutants' numbers by one in
places. The chip's survivors are 26 (release 2.1's 25), 103 and 108, answered as below, and the new 25,
which inverts the core clock at the answer queue's coarse gate and so moves the queue's writes by half a
cycle. No pin shows it, and the return lane's unit bench catches it with its check that each gated
clock edge falls on a rising clock edge (seen failing on a copy of the RTL with the mutation by hand).
The lane's survivors are 9 and 21 (release 2.1's 8 and 20) and the new 6, the lane clock inverted at
one elastic FIFO entry's gate, which the lane unit bench catches the same way. No mutant that release
2.1 caught survives.

The sign-off draws 30 mutants over all modules and 20 more in control logic from the text of each
expression, so the draw changes only with the RTL, and a changed bench meets the same mutants.
The chip's draw covers the lanes as well. The mutants are numbered as in the sign-off's
``mutants/mutants.csv``, 0 to 29 for all modules and 90 to 109 for control logic.

Seven mutants had survived at the chip and four at the lane in the draw before the reset
synchronizer's select became a kit cell. That change redrew the chip's mutants, and the numbers below
are those of the new draw. Each mutant in the table below now fails a run. A run of the chip
testbench was seen to fail on its mutant alone (the sign-off's mutated bench with
``+signoff_mutant=N``) and to pass without it. A unit testbench was seen to fail on a copy of the RTL
with the mutant's change made by hand and to pass on the RTL.

======  =======  ==================================================  ===============================
level   mutant   change                                              answer
======  =======  ==================================================  ===============================
chip    0        the playout's pending-count register, bit 1         test=workload: a 1- to
                 inverted                                            3-sample probe after a
                                                                     play_reset gives LATENCY 10
chip    13       lane 2 taken as delivering whenever it has sync,    test=lane_failure: with lane
                 where a failed lane may come back                   2 stopped and lanes 0, 1 and
                                                                     3 reset, the chip trains on
                                                                     lane 2 and never links again
chip    109      rst_n stuck low in the capture-mode term of the     test=spi: the cut frame
                 SPI chip-select clear                               continued in capture mode
                                                                     writes CONTROL
chip    22       lane 2's reset request stuck at 1 at the test-mode  test=resets: after rst_n in
                 input (A1) of its core-side reset select, so rst_n  capture mode with core_clk
                 does not clear lane 2's core side in test mode      stopped, lane 2 keeps
                                                                     lane_sync, loses it in the
                                                                     capture cycles and fails; x2
                                                                     on lanes 0 and 1, LANE_FAILS 1
lane    92       the comma count cleared to 1 on a code error        test=errors: commas two at a
                 while hunting                                       time between code errors lock
                                                                     the lane, and the lane error
                                                                     counters move
lane    96       the first stage of the lane_sync synchronizer left  test=resets: after rst_n in
                 without reset                                       capture mode with core_clk
                                                                     stopped, every lane's first
                                                                     stage keeps its 1; x1 on lane
                                                                     1, LANE_FAILS 4
chip    24       the second stage of the converter FIFO's            test=resets: after a play_reset
                 write-pointer synchronizer left without reset       and a 5-sample packet, rst_n in
                                                                     capture mode with core_clk
                                                                     stopped leaves the stage at the
                                                                     pointer's code, the FIFO plays
                                                                     stale samples, and the DAC pins
                                                                     leave 0 before any packet
chip    25       bit 1 of the width status crossing's held value     status crossing unit testbench:
                 stuck at 1 in its change compare                    with width bit 1 clear a
                                                                     handshake is always in flight,
                                                                     and 37 of 88 changes on an
                                                                     idle crossing take longer than
                                                                     67.5 ns (34 to 40 with seeds 1
                                                                     to 5)
chip    103      every K character at the start of a narrow column   narrow column unit testbench:
                 unit taken as /SC/ or /PD/                          runs of pops led by /K/, /A/ or
                                                                     /R/ become three extra columns
                                                                     in x1 and three in x2
chip    108      the framer's packet length loaded even when the     framer unit testbench: each of
                 count is over 128                                   four counts over 128 changes the
                                                                     packet length
chip    0        release 4.1's draw, the same change as chip 0       path unit testbench,
                 above, which test=workload no longer exposes        test=latency_after_play_reset:
                                                                     1- to 3-sample packets sent on
                                                                     four successive cycles after a
                                                                     play_reset give latency 10 in 6
                                                                     of 12 probes
chip    12       release 4.1's draw: the accept unit's CRC-5 event   chip unit testbench,
                 flop left without reset, so a test-mode rst_n with  test=test_mode_power_up: after
                 every clock stopped keeps its power-up value        that reset CRC5_ERRORS reads 1
                                                                     with 19 of the 24 seeds
chip    91       release 4.1's draw: packet_decided inverted in the  path unit testbench,
                 logic of the answer's ackID alone, so the answer    test=length_error_ackid: a
                 takes the ackID of the cycle before the decision    count over 128 and a packet cut
                                                                     after its column 0, each with
                                                                     an unexpected ackID, are
                                                                     answered with the expected
                                                                     ackID
======  =======  ==================================================  ===============================

Chip mutants 25, 103 and 108 change no pin of the chip, so the chip testbench cannot catch them and
they still count as survivors in the sign-off's figures above, whose mutant check runs that
testbench alone. The sign-off's design check refuses a testbench that binds a checker into the
design, so an assertion on their registers cannot stand in the chip testbench either. Each of them
changes a register from reset onward (the crossing's request and held copy, the column unit's
control flag, the framer's packet length), so the mutated RTL is not equal to the original and the
equivalence check cannot prove them. Their unit testbenches reach the unit's own ports, with
stimulus that the chip never sends the unit or with a tighter timing check than the pins allow.

Mutant 25 starts a handshake with an unchanged value every round trip while width bit 1 is clear
(x4, x1 or none). A real change then waits for the handshake in flight, at most about three ref_clk
and three core_clk cycles, so the width status symbol goes out that much later, well within the
1 us that the interface specification allows. A change that the compare would miss differs from the
held value in width bit 1 alone, which no change of the deskew's report does, because x2 is the only
width with bit 1 set and the only one with lanes 0011 or 1100. The unit testbench holds the crossing
to the 67.5 ns that the specification gives for a change on an idle crossing (Electrum-LRX
specification, section Resets).

Mutant 103 changes the column unit's control flag only for K characters other than /SC/ and /PD/.
The lanes turn every K code but K28.0, K28.3, K28.5, K27.7 and K29.7 into error characters, drop /K/
and /R/, and the deskew FIFO clears the K flag of an error character. An /A/ that only some lanes
of a column carry makes the column a realignment, so the only other K character that reaches the
unit is an /A/ on every lane, which the column steps handle before they look at the flag.

Mutant 108 changes the framer's packet length only after a count over 128. That length feeds only
the buffer's commit target. A packet with such a count is never committed, and the next packet that
is loads its own length at its column 1, at least two columns before its last one.

Lane mutants 8 and 20 survive with reasoning only. Neither changes an output that the interface
specification fixes, and the sign-off proved neither equivalent.

Lane mutant 8 inverts lane_clk at the functional input of the lane's clock mux, so in functional mode
every lane-side flop takes the other edge. The mutated lane driven with a lane clock is therefore the
original lane driven with that clock inverted, and in test mode, where the mux selects core_clk, the two
are the same. The interface specification treats both lane clock edges alike: each edge carries five
bits, the data changes 1.0 to 4.0 ns after each edge, and a character may start on either edge. An
inverted lane clock is thus another legal input, the original chip answers it correctly, and no check
that follows the specification can fail on the mutant in a simulation without delays. We confirmed this
with a copy of the chip bench that starts every lane clock high. The mutated bench with
``+signoff_mutant=8`` and the original RTL with inverted lane clocks gave the same pin trace (every change
of ret_d, dac_d, dac_frame, spi_miso and the forwarded clocks) in test=workload, test=resets and
test=lane_failure, and the same summary lines in test=spi, test=skew and test=errors. The lane unit bench
passes on a copy of the lane RTL with the same inversion, for the same reason.

Lane mutant 20 leaves char_valid without reset. When a lane reset asserts just after a core edge that put
a character on the lane's outputs, char_valid stays 1 until the next core edge, and with core_clk stopped
it stays 1 through the whole reset. The deskew then takes one zeroed character from that lane, but it sees
lane_sync low in the same edge. A running link fails the lane before the character reaches the head of its
FIFO, which is then flushed, and a link in training (as after rst_n) pops the character while it hunts for
/A/. Nothing shows at the pins. We aimed copies of test=resets at these cycles with probes inside the chip,
which the sign-off bench may not use. In one, core_clk stopped for the capture-mode rst_n right after lanes
2 and 3 had put out a character, and both kept the 1 through the pulse. In the other, 36 lane resets came
0.5 ns after such an edge, on an active lane of a running x4 link, on a lane outside an x2 link and during
training. Every run passed with and without the mutant, with the same checks and samples, so aiming the
capture-mode rst_n at that cycle does not kill the mutant. The lane's own outputs do show it. The lane unit
bench checks that every reset request clears char_valid and lane_sync within 1 ns, with no core clock edge,
and sends eight requests 0.5 ns after a core edge with a character on the outputs. The check rests on the
specification's Resets section, in which a reset request asserts at once and holds all of lane i. On a copy of the lane RTL
with the mutant applied it fails all four seeds in that case, and the lane RTL passes. The sign-off runs the
chip bench only, so the mutant still counts as a survivor there.

Format select in the testbench
------------------------------

The sample format select (CONTROL bit 3, ``offset_binary``) came in with release 2.1, whose
testbench change was a patch of release 2.0's bench written from the interface specification and
not from the RTL patch. From release 3.0 on that bench is ``tb/`` itself and is locked with its data
files, so no check moves while the power work changes the design. It adds no run, because the
sign-off takes at most twelve runs and release 2.0 has twelve.

The bench follows the format in three places:

- The top decodes every SPI frame that writes CONTROL from the pins, at its 32nd rising spi_sclk
  edge, so it sees the runs' plain frames as well as its own tasks' writes. It keeps the value last
  written. rst_n clears the value and cuts a frame that has begun.
- The DAC scoreboard judges each sample in the format in force. A write that changes bit 3 leaves
  the change pending, each sample is then taken in the old format if it fits there and in the new
  one otherwise, and the first sample in the new format ends the change. A later sample in the old
  format is a mismatch, so each sample must leave whole in one format, with no way back. The top
  checks that the change has ended at the first dac_clk_out edge after the fourth dac_clk edge that
  follows the write's effect (the 32nd rising spi_sclk edge and 4 core cycles). The scoreboard counts
  the changes, and those that fall between two samples of one packet.
- The pin timing check lets a reset take the DAC pins to the rest value of a format in use between
  dac_clk edges, but never from one rest value to the other, which is a format change. During every
  play_reset and link_reset pulse of the runs, a check reads the pins at four dac_clk_out edges and
  expects 0x8000 with dac_frame low in offset binary, 0x0000 in two's complement. Soft resets are
  pulsed with the other CONTROL bits as last written.

=====================  ============================================================  ================
run                    format select checks                                          review findings
=====================  ============================================================  ================
test=workload          The latency probes in two's complement; offset binary         M2
                       selected by read, modify, write under play_reset (rest value
                       0x8000) before the stream, so the stream, FIGURE msps and
                       the bank conflict probes run in offset binary; then four
                       format changes without play_reset in a stream of 128-sample
                       packets, at least two of them inside a packet, with CONTROL
                       read back
test=resets            link_reset pulses in two's complement; play_reset three       M1, M2, M3
                       times, in two's complement, selecting offset binary inside
                       the reset and keeping it; each lane_reset and link_reset in
                       offset binary (rest value 0x8000); ret_reset by read,
                       modify, write keeps offset binary, and ret_reset written as
                       0x0002 and 0x0000 returns two's complement in mid-traffic;
                       offset binary set in mid-traffic, then rst_n for 100 ns,
                       CONTROL 0 and two's complement after it; offset binary under
                       play_reset for the 5-sample packet, then test_mode raised
                       with the bit set and rst_n in capture mode leaves dac_d at
                       0x0000
test=spi               The first write after rst_n sets bit 3 and is read back;      M3, M4
                       0xFFFE reads back 0x00FE and 0x0008 reads 0x0008;
                       link_reset, ret_reset, play_reset and lane resets 0 and 3
                       each alone, in alternating formats, each followed by a write
                       in the first frame after it that changes the format, read
                       back
test=lane_failure,     Soft-reset pulses keep CONTROL as last written, and the       M2
test=lost_answers      link_reset pulses of test=lane_failure check the rest value
=====================  ============================================================  ================

test=resets_together keeps bit 3 at 0 and pulses its resets with plain writes, since rst_n may cut
a read there. The other runs never set the bit, and they run as in release 2.0 but for the rest value
check in their soft-reset pulses.

Run 42 records the results on release 2.1's patched copies. On release 2.0's RTL the bench fails
test=workload, test=resets and test=spi (a format change not at the pins within four dac_clk edges,
the rest value 0x0000 where 0x8000 is due, bit 3 reading 0), and the other nine runs pass. The
workload run sees five format changes at the pins, four of them inside a packet. No mutant of that
draw falls in the new logic, so three copies of the RTL with a fault put in by hand stood in for
them. The bench fails two of them: the synchronizer cleared by the soft resets' dac_rst_n
(test=workload, test=resets, test=spi), and the select taken from the core-domain bit without the
synchronizer (the pin timing check in the same three runs). The third, the select without a
test_mode gate, is no fault in release 3.0, which has no gate (specification, "Sample format
select"). Run 42's bench caught it by a check of the DAC pins with test_mode high, which came out
after run 44, because on the chip's final netlist test_mode puts the scan chains' ends on dac_d.

Unit testbenches
----------------

``make unit`` builds and runs every unit testbench under ``tests/unit/`` in the simulator, and each
passes on its own verdict line. A unit testbench drives its unit at the unit's ports, which reaches
cases that the chip's pins cannot set up or time.

===============  ====================  ============================================================
folder           unit                  what it checks
===============  ====================  ============================================================
chip             lrx_chip              at the pins: a link_reset write whose last SPI edge is swept
                                       across a packet's decision, against ACKID, ACCEPTED, the
                                       answer and ANSWER_DROPS; every register's reset value after
                                       a test-mode rst_n with every clock stopped, at power-up from
                                       random flop values, and ANSWER_DROPS after one in the middle
                                       of answer drops
control          lrx_control           SPI accesses, register map, counters, domain resets (the
                                       underflow toggle's by rst_n alone) and test-mode resets;
                                       CONTROL bit 3 read back, kept by a soft-reset write and
                                       cleared by rst_n
deskew           lrx_deskew            the deskew unit with a behavioural transmitter and four lane
                                       models: skew at the limit, random phases and sync points,
                                       error characters, lost and extra characters in x4 and x2,
                                       realignment, sync loss, lane failures, trainings and
                                       retrainings at 384 to 503 ns of skew, and lanes that find
                                       sync up to 62 characters apart
deskew_fifo      lrx_deskew_fifo       the coarse gate: gated clock edges only in cycles with a
                                       write or scan_en, each on a rising clk edge; a write after
                                       idle stretches of 1 to 40 cycles, back-to-back writes,
                                       writes with pops and during flush, 20,000 random cycles
deskew_column    lrx_deskew_column     in x1 and x2, columns start only at /SC/ or /PD/ or at the
                                       count after the previous column, and runs of pops led by
                                       /K/, /A/ or /R/ are dropped whole
framer           lrx_framer            the packet length comes only from a count in range, and a
                                       count over 128 ends the packet as a length error
lane             lrx_lane,             every 10-bit code from both disparities, and character
                 lrx_decode_8b10b      streams on both lane clock edges against the count and
                                       idle-drop rules; each elastic FIFO entry clock against its
                                       write cycles, and scan_en opening all eight
path             lrx_packet_path       answers, samples at the DAC, latency and rate from deskewed
                                       columns, underflows against the bench's own reference; the
                                       converter FIFO's coarse gate edges, with part of the
                                       traffic under scan_en; the latency of short packets after
                                       play_reset, and the ackID of answers to packets decided at
                                       column 1 or cut after column 0
return           lrx_return_lane       line code, idle rules, compensation, width symbols, answer
                                       order, drops on a full or reset queue; the answer queue's
                                       coarse gate edges, with part of the traffic under scan_en
status_crossing  lrx_status_crossing   values only in the order held, and a change on an idle
                                       crossing within 67.5 ns
underflow        lrx_dac_out,          UNDERFLOWS against the underflows sent, with random
                 lrx_registers,        resolution at the synchronizer, soft resets of the
                 lrx_async_fifo        converter domain alone, and soft resets that cut a
                                       packet with the domain's two clears skewed
===============  ====================  ============================================================

The bench in ``chip`` is the exception: it drives the chip's pins with the chip testbench's DSP
model, for reset cases that need an SPI edge placed to the core cycle or random power-up values.
Its tests run alone as ``make -C tests/unit/chip accept_link_reset``, ``test_mode_power_up`` (one
run per seed in ``SEEDS``) and ``test_mode_reset_drops``.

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

Converter underflow crossing
----------------------------

The DAC output registers every dac_clk cycle in which a packet's next sample is missing, and flips
underflow_toggle for it on the next edge. The register file passes the toggle through a two-flop
synchronizer into core_clk and counts each change in UNDERFLOWS. A level of the toggle lasts at least
one dac_clk period, 11.1 ns at 90 MHz, even when underflows come in consecutive cycles. The first flop
can go metastable only when the toggle moves inside its setup and hold window around a core edge, and it
then settles to the old or the new value. A level longer than the core period plus that window holds
still through the whole window of at least one core edge, so every level is sampled cleanly at least
once. The synchronized toggle then changes exactly once for each change at the source, at most one core
cycle late, and no underflow is lost or counted twice. With the kit's tables for the synchronizer's flop
(sg13g2_dfrbp_1) at the slow corner, setup is at most 0.84 ns and hold at most 0.31 ns, so the bound is
7.5 + 1.15 = 8.65 ns, or about 115 MHz, against the 90 MHz that dac_clk may run at. At the 150 MHz
grade the bound is 6.667 + 1.15 = 7.82 ns, or about 128 MHz, so the argument holds with more room.

The unit bench ``tests/unit/underflow`` (run by ``make unit``) joins the RTL's DAC output to the RTL's
register file at a 7.5 ns core clock. A converter FIFO model sends packets with single missing samples,
samples and missing samples alternating cycle by cycle, and runs of up to 12 missing samples, with gaps
between packets that must not count. After each core edge at which the toggle moved within 1.0 ns before
or after the edge, the bench overwrites the synchronizer's first flop with the old or the new value at
random. dac_clk runs at eight periods from 33.33 ns (30 MHz, the slowest converter clock that the
specification's reset lengths allow for) to 11.11 ns (90 MHz), among them the ratios 3:2, 2:1, 5:2 and
3:1 to the core clock. Each period runs with its rising edges on core edges, at a random phase, and with a
drift of 3e-4 that sweeps the phase. UNDERFLOWS must never exceed the underflows sent, must equal them
whenever the toggle has been still for eight core cycles, and must equal them at the end of each setting.

====  ======  ==========  =====================  ==============
seed  result  underflows  random resolutions     counter checks
                          (old, new)
====  ======  ==========  =====================  ==============
1     pass    28,013      10,003 (5,049, 4,954)  27,624
2     pass    26,675      8,980 (4,477, 4,503)   28,657
3     pass    27,493      8,717 (4,373, 4,344)   28,164
====  ======  ==========  =====================  ==============

These figures come from ``make unit`` on the RTL with the registered underflow (commit 0e440c3). On
the RTL before it (commit c802a30) the same seeds passed with 27,190, 26,986 and 27,548 underflows and
33,997, 33,783 and 34,638 counter checks. The packets differ because the bench draws a resolution
whenever the toggle moves near a core edge, and the toggle now moves one dac_clk period later. There
are fewer counter checks because each check waits eight core cycles from the toggle's last change,
which now comes one period after the underflow.

The bench's window is 2.0 ns wide, so by the same reasoning it can lose underflows only at a dac_clk
period below 9.5 ns, which is also where the check was seen to fail. Run alone at one period with
``+dac_period_ns`` on the build of commit 0e440c3, seed 1 passes at 9.6 ns and 10.0 ns, and fails at
9.4 ns (UNDERFLOWS 3,139 for 3,147 underflows), 9.0 ns (3,068 for 3,164) and 8.0 ns (3,029 for
3,249). On commit c802a30 it had passed and failed at the same periods.

The toggle has a reset of its own. The interface specification counts in UNDERFLOWS only the cycles
without a sample inside a packet (its DAC port section), and resets the register file and its counters
only by rst_n (its Registers section), while play_reset and link_reset clear the DAC output registers
(its Resets section). In the RTL of releases 1.1 and 1.2 the underflow toggle was one of those registers
and was cleared by dac_rst_n, while its synchronizer and edge detect in the register file kept their
state. A reset of the DAC domain alone then took a toggle at 1 back to 0, and the register file counted
that change as one more underflow. This happened after any odd number of underflows since rst_n, and the
count stayed one high until rst_n or a write to UNDERFLOWS cleared it. A probe that reset the DAC domain
after five packets at 90 MHz first showed it, in four of six seeds (those that left the toggle at 1).

The RTL now clears the toggle with dac_count_rst_n, which comes from a converter-domain reset
synchronizer of its own (``u_dac_count_reset_sync`` in ``lrx_clocks``). Its request is rst_n alone, and
it releases on the second dac_clk edge like the other domain resets. play_reset and link_reset still
assert dac_rst_n, which clears the packet state that drives the toggle, so the toggle keeps its level
through them and the register file sees no change. While the domain is held in reset no underflow is
counted, because the DAC output is then outside any packet and its underflow register is cleared.

``make -C tests/unit/underflow dac_reset`` tests this case, and ``make unit`` runs it after the
crossing seeds. Its bench joins ``lrx_dac_out`` and ``lrx_registers`` through ``lrx_clocks``, and writes
play_reset or link_reset into CONTROL for one SPI frame (3.2 us) between packets. It does so with the
toggle at 1 and at 0, and with CONTROL taken 3 core edges after the toggle's last change (still
crossing) and 20 edges after it (already counted). dac_clk runs at 15 ns with its rising edges on the
falling core edges, so the toggle never moves within 3.75 ns of a sampling edge and no random
resolution is needed. The core edges are counted from the toggle's change, one dac_clk edge after the
cycle without a sample. On the RTL of commit 0e440c3, in the same ``make unit`` run, all eight cases
pass::

   play_reset with the toggle at 1, taken on core edge 3 after the toggle moved: pass
   link_reset with the toggle at 1, taken on core edge 3 after the toggle moved: pass
   play_reset with the toggle at 1, taken on core edge 20 after the toggle moved: pass
   link_reset with the toggle at 1, taken on core edge 20 after the toggle moved: pass
   play_reset with the toggle at 0, taken on core edge 3 after the toggle moved: pass
   link_reset with the toggle at 0, taken on core edge 3 after the toggle moved: pass
   play_reset with the toggle at 0, taken on core edge 20 after the toggle moved: pass
   link_reset with the toggle at 0, taken on core edge 20 after the toggle moved: pass
   PASS tb_underflow_dac_reset: 8 cases

The bench still catches the fault. We ran it on a copy of ``lrx_dac_out`` in which dac_rst_n clears the
toggle again, as in releases 1.1 and 1.2, with the rest of the RTL as committed. The four cases with the
toggle at 1 fail and the four with the toggle at 0 pass, with the same lines as on the RTL of release
1.1 but for their times, since each case now waits one more dac_clk edge::

   FAIL 3896.250 ns: UNDERFLOWS 2 after play_reset with the toggle at 1, 1 underflow sent
   FAIL 4016.250 ns: UNDERFLOWS 3 after play_reset and one more packet, 2 underflows sent
   FAIL 7721.250 ns: UNDERFLOWS 2 after link_reset with the toggle at 1, 1 underflow sent
   FAIL tb_underflow_dac_reset: 8 errors in 4 of 8 cases

Two other unit testbenches cover the change. The control testbench checks that dac_count_rst_n is
asserted by rst_n, released 2 to 3 dac_clk edges after rst_n rises, and never asserted by a CONTROL
soft-reset bit. The packet path testbench counts every change of the toggle, as the register file does,
and compares the total with its own reference of cycles without a sample inside a packet, in which a
converter-domain reset ends the packet. Its 101-cycle stall leaves the toggle at 1 before a link_reset,
so on the same copy of ``lrx_dac_out`` it fails with 54 changes for 53 underflows. The chip bench never
sees an underflow, so it does not check this case.

``make -C tests/unit/underflow soft_reset`` tests a soft reset that cuts a packet, and ``make unit`` runs
it after the dac_reset bench. Its bench joins the converter FIFO, the DAC output and the register file
through ``lrx_clocks``. Each case starts from rst_n with a packet that has real underflows, then sends
short packets until the toggle stands at the level that the case asks for, and then a packet as fast as
the FIFO takes it, so that the FIFO never runs dry in it. play_reset or link_reset is written into
CONTROL while that packet plays and held for one SPI frame, and one more packet with underflows follows.
UNDERFLOWS must equal the bench's own count of real underflows before the reset, after it and at the end.

A simulation without delays would clear the FIFO's read side and the DAC output in the same time step,
so the bench gives each its own transport delay from the synchronizer's output. The one cleared first
waits 0.72 ns and the other a skew of 0 to 1.0 ns more, in either order, where the chip's reset report
gives a spread of 0.15 ns at the slow corner (run 24). The assertion is swept across the dac_clk period
in 0.05 ns steps at 90 and 30 MHz, with the toggle at 0 and at 1, which gives 26,670 cases. In 228 of
them for each order, a dac_clk edge falls between the two clears.

==========================================  ===========================================================
RTL                                         result
==========================================  ===========================================================
before the fix (commit 4815c72, whose RTL   fail, 228 of 26,670 cases: exactly those with the FIFO's
is that of c802a30)                         read side cleared first and an edge between the clears,
                                            each one count high, with the toggle at 0 and at 1
commit 0e440c3                              pass, 26,670 cases
a copy of commit 0e440c3 with the           fail, the same 228 cases
underflow register under dac_count_rst_n
==========================================  ===========================================================

The first of the failing lines before the fix, and the verdict::

   FAIL 90.0 MHz play_reset with the toggle at 0, dac_clk edge  0.725 ns after assertion, FIFO read side cleared 0.05 ns first, edge between the clears: UNDERFLOWS 13, expected 12 (first off after the reset, 11 against 10)
   FAIL tb_underflow_soft_reset: 228 of 26670 cases failed

The same bench on commit 0e440c3, in ``make unit``::

   26670 cases, the toggle at 0 in 13335 and at 1 in 13335 at the reset
   a dac_clk edge between the clears in 228 cases with the FIFO read side first, 228 with the DAC output first
   PASS tb_underflow_soft_reset: 26670 cases

The copy in the third row shows that the fix rests on the underflow register's reset. A register that
only delays the condition takes the false underflow just as the toggle did.

Three parts of the case stay untested. The bench's skew reaches 1.0 ns, so the bound of one dac_clk
period in the specification is argued and not simulated. No underflow falls in the last cycles before
the soft reset, since the bench keeps the cut packet's FIFO filled and checks that none came within
eight core cycles of the reset, so the underflow that the specification allows a soft reset to drop is
not driven. The simulation has no metastability, so a clear that meets a dac_clk edge at a flop is not
modelled.

Limits
------

A converter underflow cannot be forced from the pins, since the playout outruns the converter, so
the chip bench only checks UNDERFLOWS to stay at zero. The crossing that counts underflows is tested in
its unit bench (see above). Counter saturation at 0xFFFF is not reached, and neither
is a play_reset that drops more than 63 packets. REALIGNS is only checked not to move on a
corrupted idle. ANSWER_DROPS is checked at zero in clean runs, but not counted after ret_reset or
link_reset. The DSP's /A/ gap inside back-to-back packets (up to 256 characters) exceeds the idle
sequence's 31 columns. The slip and misplaced sub-block checks count error characters exactly, so
they take the running disparity after a code error sub-block by sub-block, as the reference model
does. The specification leaves that choice open. The capture-mode frame drives spi_cs_n and spi_mosi
from the top. test_mode is otherwise low but for the resets run's capture-mode rst_n. scan_en is low
throughout.

The bench simulates RTL without delays or metastability, so a format change always takes two
dac_clk edges, and the third edge that a metastable first stage may add is argued in the
specification, not simulated. The bench's bound is counted from the 32nd rising spi_sclk edge plus 4
core cycles, which allows for the latest effect of the write and so may accept a change up to 4 core
cycles late. A format change with dac_clk stopped is not run. The control unit bench checks the
bit's read-back, its survival of a soft-reset write and its clear by rst_n. The mutant draw with
``--seed 1`` caught 24 of 30 on release 2.1 and missed the bar of 26, with nine survivors in release
2.0's logic (run 42), and they are not yet answered.
