Electrum-LRX design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan.
They worked concrete cases through it and reported the faults they could show (R1 to R11). A
second review of the revised plan added five cases (C1 to C5). Every finding of those two is fixed in
the specification. The first routed chip showed eight more items (D1 to D8), fixed in the flow, the
constraints, the fill and the testbench. A read of the release 1.0 build added D9 to D13, fixed for
release 1.1, and the records of release 1.1 added D14 to D16, answered in releases 1.2 and 1.3 as the
table says. A unit bench that sweeps a soft reset across the dac_clk period added D17, fixed in the RTL.
The plan of release 2.1, the sample format select built into release 2.0's routed chip by a metal-only
ECO, was reviewed in the same way and gave M1 to M5, fixed in the plan and the specifications.
The plan of release 3.0, the power recovery with the format select folded into the RTL, gave P1 to
P5, two of which found the design already sound. The plan of release 4.0, a 150 MHz grade of the same
layout, gave S1 and S2, fixed in the plan before any constraint or RTL was written.
The last column names the testbench run (test=NAME), model
run, flow check or run record that covers each.

=====  ===========================================  ========  ========================================  ==========================
ref    failing case                                 severity  fix                                       covered by
=====  ===========================================  ========  ========================================  ==========================
R1     With /K/ and /R/ dropped, a lane 4           serious   Each lane counts characters since the     test=skew at the stated
       characters late shows an older /A/ at its              last /A/ and keeps the count with each    limit, both directions,
       head, the deskew pairs /A/ one apart, tears            kept character; /A/ are paired where      several start phases;
       the first packet and fails a good lane                 counts agree over two /A/; every later    test=errors (corrupted
                                                              /A/ column is checked; the skew limit     idle character)
                                                              is stated
R2     Back-to-back 1-sample packets (10 M/s)       serious   32-entry answer queue of type, ackID      test=short_packets;
       outrun the return lane (6.25 M answers/s),             and cause, bounded by the DSP's           message model (queue
       so an 8-entry answer FIFO loses answers                31-packet window                          never over the window)
R3     A 67-word packet arriving with 40 words      serious   Fit tested at column 1 against the free   test=workload;
       free overwrites unplayed words; discarded              words; no write without fit or in a       test=retry; test=stomp;
       and stomped packets move the write                     stopped state; every packet end but       pipeline model
       pointer, so replays play twice                         accepted returns the write pointer        (header_early)
R4     The retry for P5 is lost; the link-request   serious   Link-request is answered in every state   test=lost_answers;
       is answered but the chip stays                         and ends both stopped states              message model
       retry-stopped and discards every replay                                                          (lost_retry)
R5     link_reset alone leaves the read pointer     serious   link_reset clears all three pointers and  test=resets;
       mid-ring and plays stale packets, and                  the playout; play_reset moves the read    test=resets_together
       play_reset alone restarts the playout                  pointer to the committed one and drops
       mid-packet                                             the queued packets; no fit during either
R6     The first SPI transfer after reset loses     serious   No synchronizer on spi_sclk; the shift    test=spi; test=resets
       two bits to a reset synchronizer on                    logic is cleared while spi_cs_n is high   (an SPI write in the first
       spi_sclk and can hit the control register              or rst_n is low                           frame after each reset)
R7     Shifting a one through a soft-reset bit      moderate  In test mode every reset and the          scan shift simulation
       clears domains during scan shift                       chip-select clear come from rst_n         through every chain
                                                                                                        (run 09)
R8     After 1 ms without traffic the underflow     moderate  Converter FIFO entries carry first and    test=workload (idle gaps
       counter reads about 90,000                             last flags; underflows count only         leave it at 0);
                                                              inside a packet                           test=resets
R9     Reading words 0, 1, 2 in order puts the      moderate  The playout reads word 2 first, then      test=workload latency
       first sample at edge 11, or 12 to 13 with              word 1, and never word 0                  figure over short and
       a bank conflict or bus station                                                                   67-word packets, and on
                                                                                                        the final netlist
R10    With the SRAM column centred, the west       moderate  The floorplan generator sizes both        floorplan check script
       strip runs near 75% density and the east               strips from their units' areas, so the    (flow/check_floorplan.py)
       strip near 8%                                          column sits east of centre
R11    Hold at the falling-edge lane capture is     moderate  About 0.4 ns of hold delay ahead of       sign-off timing
       about -0.18 ns at the slow corner                      the falling-edge flops                    (pin-timed hold of the
                                                                                                        lane inputs, both corners)
C1     A lane whose clock stops delivers nothing;   serious   On an overflow the empty active lanes     test=lane_failure (lane
       the others overflow and are failed one by              fail, and the overflowing lane only if    clock stopped in
       one until the link has no lane                         none is empty                             mid-traffic)
C2     The one width status symbol after a          serious   A width status symbol follows every       test=lane_failure (first
       narrowing is lost; the DSP keeps striping              clock compensation sequence               width symbol corrupted);
       over four lanes and no packet gets through                                                       message model
                                                                                                        (width_once)
C3     A bit error turns one /R/ into an error      serious   Per-character counts; the deskew pops a   test=errors; test=skew
       character that is kept, so the lane runs               lane one behind alone and fills a lane
       a character behind until the next /A/                  one ahead with an error character
       check and tears the packets between
C4     link_reset clears the expected ackID; the    serious   The expected ackID is cleared only by     test=resets; message
       next link-response names ackID 0 and the               rst_n                                     model (link_reset_ackid)
       DSP releases packets never committed
C5     Capture-mode paths between domains are       moderate  A third timing mode, capture, timed by    capture timing run at
       neither functional nor shift paths, so no              the project's own script at both          both corners
       timing run covers them                                 corners
D1     The chip's signal ports are its bond pads    minor     The top-layer limit is gone at the chip;  flow/check_signal_layers.py
       on TopMetal2, so a top layer of Metal5                 the router's layer range and a check of   in CI (placed) and in
       cannot hold at this level                              the DEF hold signals to Metal1-Metal5     make signoff (routed)
D2     Global GatPoly density 12.74% against the    serious   Front-end fill in 5 um tiles, a GatPoly   run 21 (sign-off drc,
       15% minimum (GFil.g)                                   bar across each Activ filler and a        16.54%); run 22
                                                              GatPoly-only second pass, kept only
                                                              from cells that draw front-end shapes
D3     1,152 tracks of global-route overflow in     moderate  A playout gap across the SRAM column at   run 19 (no overflow in
       the 92 um east strip, where the converter              the DAC clock pad; strips and gap sized   the final global-route
       FIFO spread along the strip                            from the nets that cross them             report)
D4     The core_clk tree takes 3.3 to 4.2 ns, 27    moderate  Clock gates copied and placed at their    run 20; own-clock-tree
       levels and 2,419 buffers, with 1.08 ns of              registers, a 0.3 ns skew bound; since     in runs 22 and 28
       skew                                                   run 23 the regions are open to the tree
                                                              builder while the tree is built (D9)
D5     Shift-mode hold of 1 ps at the lane pins,    moderate  The tester's 5 to 15 ns window at the     run 19; sign-off slack,
       and crossings that become same-clock                   lane clocks, and a hold repair under the  shift mode, both corners
       paths in shift mode are never repaired                 shift constraints after the tree
D6     Synthesis folds the reset synchronizer's     minor     The select is a kit mux cell behind the   sign-off crossings (every
       test-mode select into the pad's logic, so              wrapper                                   core-domain reset as a
       core-domain resets show as scheme "other"                                                        reset crossing)
D7     The chip's mutants stand exactly at the      moderate  New checks in test=workload, errors,      sign-off mutants, chip
       bar, so a new survivor fails CI                        lane_failure and spi; the survivors left  27 of 30 and 18 of 20
                                                              are reasoned in the verification plan
D8     make signoff was never run end to end from   moderate  One run from a clean checkout with an     run 22 (SIGNOFF PASS at
       a clean checkout                                       empty build folder                        both levels)
D9     Release 1.0 has 1.56 ns of core_clk skew at  moderate  The regions' groups are emptied while     run 23; own-clock-tree
       the slow corner, since the playout region              the tree is built and placed, and filled  in run 28
       keeps the tree's cells out and the gap's               again afterwards with every tree cell
       gate inverters stand 193 um away                       that stands in a region
D10    The repair steps thread each synchronized    moderate  Each synchronized reset is rebuilt after  run 24;
       reset through chains of up to 69 buffers,              global placement as a tree of clusters    chip-reset-report and
       so the link reset keeps only +1.22 ns of               of eight pins in one region, and kept     sign-off slack in run 28
       recovery at the slow corner                            from the repair steps
D11    Data nets reach 1.67 ns of slew on timing    minor     A 0.75 ns max transition on the data      run 25; data-slew and
       paths, since the repair steps hold only                paths of the core and lane clocks, with   sign-off electrical in
       the Liberty's 2.5 ns                                   the repair aiming 25% under it            run 28
D12    Chip mutant 22 (the test-mode input of a     minor     test=resets ends with rst_n pulsed in     sign-off mutants, chip
       lane's core reset select) survives, since              capture mode with core_clk stopped and    28 of 30
       no test pulses rst_n in test mode                      checks that every lane trains x4
D13    The kit's extra DRC rules were never run on  minor     A sign-off configuration that runs them   run 26 (release 1.0
       the chip, which sign-off leaves out above              (lrx_chip_extra.toml), run on the         layout) and run 27
       10,000 cells                                           release layouts                           (release 1.1 layout)
D14    Nets ahead of clears, clock pins, the scan   major     A crosstalk check with a bound derived    runs 29 to 31 and 34;
       enable and the test-mode select were never             from the receiving cells, and an ECO on   crosstalk check (every
       measured for crosstalk, and the pads'                  release 1.1 that rebuilds the pads'       net under 0.3 after
       repair chains reach 0.72 of the supply                 trees, sizes drivers and spaces wires;    release 1.3's
                                                              release 1.3 puts repeaters on the         repeaters)
                                                              trunks that stayed over
D15    Six mutants survive with reasoning only      minor     Chip mutant 24 killed by test=resets;     sign-off mutants (chip
                                                              25, 103 and 108 and lane mutant 20 by     29 of 30); unit benches
                                                              unit benches; lane mutant 8 is a legal
                                                              input under the interface specification
D16    A reset of the DAC domain alone adds one     minor     Release 1.3: the toggle has a reset       make -C
       count to UNDERFLOWS when the toggle is 1               synchronizer of its own, fed by rst_n     tests/unit/underflow
                                                              alone (commit c802a30), put into the      (8 of 8 pass); run 34
                                                              routed chip by a functional ECO           (lrx_chip-feco)
D17    A soft reset inside a packet that clears     minor     The underflow condition is registered in  make -C
       the converter FIFO's read side before the              a flop under dac_rst_n, and the toggle    tests/unit/underflow
       DAC output's packet flag, with a dac_clk               flips from it one cycle later (commit     soft_reset (26,670 of
       edge between the two clears, adds one count            0e440c3), so the reset clears a false     26,670 pass)
       to UNDERFLOWS (228 of 26,670 cases of the              underflow first; holds while the reset
       unit bench)                                            tree's spread is under one dac_clk
                                                              period
M1     A scan chain leaves on the dac_d[15] pad.    serious   The mux's select is the synchronized bit  the scan shift simulation
       In shift the synchronizer's second stage               gated off while test_mode is high in      through every chain on
       carries chain data, so the bit 15 mux                  release 2.1; release 3.0 has no gate,     the ECO layout, the
       inverts the chain's output whenever that               since the chain's output mux lies after   synchronizer's second
       flop holds a 1 (a 0011 flush reads 1010)               the format mux                            stage carrying ones in
                                                                                                        chain 6 (run 45), and on
                                                                                                        release 3.0's layout (run
                                                                                                        52); the bench's pin check
                                                                                                        of the gate was taken out
                                                                                                        (run 44, verification plan)
M2     The plan's data path has link_reset clear    moderate  None to the function: the interface       test=resets,
       only the converter FIFO's core side, so the            specification holds dac_d at its reset    test=workload,
       output registers would hold the last sample            value during link_reset as during         test=lane_failure and
       where release 2.1 promises 0x8000                      play_reset, and the rest value follows    test=spi (dac_d through
                                                              it                                        every play_reset and
                                                                                                        link_reset pulse, in both
                                                                                                        formats)
M3     With offset binary selected, software        moderate  The interface specification says that     test=resets (a ret_reset
       pulses ret_reset by writing 0x0002 and then            every CONTROL write loads bit 3 and that  pulse by read, modify,
       0x0000 as before release 2.1; the first                soft resets are pulsed by read, modify,   write keeps the format,
       write loads 0 into bit 3, and the converter            write                                     one written as 0x0002 and
       steps by half of full scale in mid-packet                                                        0x0000 changes it in
                                                                                                        mid-traffic); test=spi
M4     The clock leaf nearest a control set may be  moderate  The register flop takes the leaf of       test=spi and test=resets
       another register group's gated clock, so a             CONTROL's other flops, the synchronizer   (read-back of bit 3); the
       CONTROL write is lost; a chain hop from an             the DAC output registers' leaf, and each  metal-only ECO stage
       SPI flop to the new core flop fails hold in            new flop joins a chain beside a flop on   (eco/metal_eco.tcl) and
       shift by the trees' insertion difference,              the same leaf                             its sign-off run, run 45
       and no spare set has a lockup latch                                                              (the bench on the ECO
                                                                                                        netlist, shift-mode hold,
                                                                                                        scan shift simulation)
M5     Timing the ECO on release 2.0's parasitics   moderate  The ECO stage extracts its own routed     the ECO's timing step
       leaves the 1.5 mm crossing, the mux-to-pad             database and fails on a net without       (eco/meco_timing.tcl,
       net and the new clock and scan nets as                 parasitics                                eco/check_parasitics.py)
       ideal wires, on the DAC port path whose                                                          and its sign-off run,
       margin is the thinnest (+0.799 ns setup at                                                       run 45 (slack beside
       the fast corner)                                                                                 sign-off's on the DAC
                                                                                                        port and the new hops);
                                                                                                        make -f eco/meco.mk
                                                                                                        meco-parasitics-probe
                                                                                                        (a copy without one new
                                                                                                        net's parasitics fails)
P1     Lane 2's clock stops mid-traffic with its    serious   None needed: the interface specification  test=lane_failure of the
       sync flag held; lanes 0, 1 and 3 overflow              fails the active lanes whose FIFOs are    locked testbench, on the
       their deskew FIFOs, are failed, and x1                 empty on an overflow, and the bench's     RTL and on release 3.0's
       retrains on the dead lane                              lane_failure run already stops lane 3's   final netlist (sign-off's
                                                              and lane 2's clocks (second review, C1)   bench and gate simulation,
                                                                                                        run 52)
P2     Post-route downsizing turns a buf_8          moderate  A swap stands only with setup, hold,      the downsizing stage's own
       repeater on a long bus with slack into a               transition, capacitance and fanout        check on a new extraction
       buf_1; transition rises from 0.2 to 1.6 ns             inside their limits at both corners on a  (failed as it must on a
       against the 0.75 ns limit while setup                  new extraction; clock cells, drivers of   net that the router
       still passes                                           nets under the crosstalk check, port      lengthened, run 47);
                                                              registers and forwarded-clock cells stay  sign-off's electrical
                                                              out (flow/lrx_chip/downsize.tcl)          check and data-slew, run 52
P3     A deskew FIFO leaf driven straight by a      moderate  The crosstalk check runs on every clock,  make -f flow/flow.mk
       weak clock gate holds low between writes               clear, scan enable and test-mode net of   crosstalk on the routed
       beside a switching write bus; a 0.1 glitch             the new layout at both corners, the       chip and lane at both
       becomes 0.3 to 0.4 of the supply and a                 gated leaves included                     corners, listing the
       false edge overwrites an entry                                                                   worst gated leaves (runs
                                                                                                        47 to 52)
P4     Sign-off counts each lane with its own       moderate  The target is judged on sign-off's        flow/power_breakdown.py
       run's 1.158 mW, four times, though lanes 0             figure in both runs, and the breakdown    and make -f flow/flow.mk
       and 2 carry high bytes and 1 and 3 low                 gives each lane instance on the chip      lane-power (run 46 on run
       bytes                                                  workload's activity                       45's build, run 52 on
                                                                                                        release 3.0's)
P5     In capture mode every domain runs on         moderate  None needed: the capture-mode             the own flat timing in
       core_clk, so a lane's Gray pointer into its            constraints time every path on            capture mode, setup and
       core-side synchronizer is a path between               core_clk, crossings included, and the     hold at both corners, on
       two trees, untimed in functional mode                  new tree is read again                    release 3.0's layout
                                                                                                        (runs 48 and 52)
S1     Capture mode timed at the 150 MHz grade's    serious   Shift and capture stay at the tester's    the own flat timing of
       6.667 ns: the tester's inputs arrive 5 to              40 ns in both grades, since the tester    release 4.0's layout: func
       15 ns after the core_clk edge, so a 15 ns              sets that period; the crossings at 150    at 7.5 and 6.667 ns, shift
       input delay falls after the next capture               MHz are bounded in functional mode by     and capture at 40 ns, both
       edge and run 52's +4.489 ns becomes about              bounds that follow the core period        corners (run 57)
       -28.8 ns, which no layout can meet
S2     A stage added between the deskew output and  moderate  No stage between the deskew output and    the locked testbench's
       the converter FIFO: a 1-sample packet (4               the converter FIFO; a stage may go only   latency probes at 7.5 and
       words, no bank conflict) reads a latency of            ahead of the deskew output or off the     6.667 ns on the RTL and on
       10 against the locked 9, and a stage ahead             packet path, and a change to the          the final netlist
       of the accept decision breaks the fit                  framer's, accept unit's or buffer's       (sign-off's bench and gate
       check, whose free-space count lags the                 timing goes through the pipeline model    simulation, and
       committed pointer by exactly one edge, so a            first. Release 4.0 closed at 150 MHz      own-latency, run 57)
       packet that does not fit overwrites                    without an RTL change (runs 53 to 57)
       unplayed words
=====  ===========================================  ========  ========================================  ==========================

The protocol models found two further rules that the plan left implicit: a packet's write base is
taken at its column 0, one edge after the previous packet's decision, and column 0 is written only
once column 1 gives the fit. Both are in the specification, and test=short_packets and test=retry
carry the cases.

The reviewers also checked these and found them sound: the pad count per side against the package,
the die height, the core size at 50% utilization, the SRAM read path (about 1.5 ns of slack), the
DAC and return-lane output windows, the link throughput of 94.1 MSPS, the ackID check between
back-to-back packets, the one-cycle accept path (about 300 um), the channel tracks and the static
IR drop on the TopMetal straps.
