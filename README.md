# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz, and one layout is also signed off as a
150 MHz grade. The design has about 23,800 cells at synthesis (19,764 at the top and four lanes of 1,004)
with eight 256x32 SRAMs in a 70-pad ring, and each lane is a hardened partition placed four times. The
plan's size of about 30,000 cells assumed no clock gates and is corrected to the measured one at the
largest deskew depth, 64 (specification, "Size estimate and deskew depth").

![Chip after routing, release 4.1 (run 64): lanes, SRAM banks and regions labelled](runs/lrx_chip_final.png)

A close view of the SRAM clock feed as release 4.0 laid it out, the spine along the column with its pair
buffers and delay cells (run 57), is in `runs/lrx_chip_sram_feed_close*.png`; the lead of each bank in
release 4.1 is in the record of runs 58 to 64. Close views of earlier releases: release 3.0's deskew FIFO coarse gate in
`runs/lrx_chip_coarse_gate_close*.png`, release 2.1's metal-only ECO in
`runs/lrx_chip_meco_close*.png`, release 2.0's spare-cell set and SRAM clock feed in
`runs/lrx_chip_spare_close*.png` and `runs/lrx_chip_clock_close*.png`, and release 1.3's functional ECO in
`runs/lrx_chip_feco_close_*.png`.

## Targets and results

HEAD builds release 4.1, release 4.0's 150 MHz chip with its RTL mended against the interface
specification: the deskew's training and reference choice, the accept unit's reset split and the answer
drop report's reset (release notes). `make signoff` builds both levels from `rtl/` to GDS once, closed at
150 MHz (core_clk 6.667 ns), signs off each level at 133 MHz (`lrx_lane`, `lrx_chip`) and at 150 MHz
(`lrx_lane_150`, `lrx_chip_150`), and runs the own checks at both grades, the hand-off views and their
timing. Release 4.1 is commit 4513706, and every figure below comes from run 64, one `make signoff` of that
commit on a clean checkout with an empty build folder: **SIGNOFF PASS for `lrx_lane` and `lrx_lane_150`
(28 passed each), `lrx_chip` and `lrx_chip_150` (31 passed each)**, and every own check passes.
`signoff/pending` is empty, so release 4.1 is signed off at both grades. The commits after 4513706 change
documents, pictures, generated tables and their generators only.

Each release is built at its own commit, a clean clone beside the lock with `make signoff`: 4.1
(4513706, run 64), 4.0 (8192356, run 57), 3.0 (db49cea, run 52), 2.1 (92da4bd, run 45, the ECO chip
`lrx_chip-meco`), 2.0 (ef4a6ec, run 41), 1.3 (c2ebb64), 1.2 (dd01452), 1.1 (60e93b1) and 1.0 (6b40349).
They are described in [doc/release_notes.rst](doc/release_notes.rst). The ECO scripts of releases 1.2,
1.3 and 2.1 are kept in [eco/](eco/README.rst), outside the build and CI, and run at dd01452, c2ebb64 and
92da4bd.

| target | specification | 133 MHz grade | 150 MHz grade | run |
|---|---|---|---|---|
| Core clock | 7.5 ns and 6.667 ns, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV | chip +1.149 ns slow, +0.681 ns fast (the DAC port); lane +1.964 ns | chip +0.682 ns slow, +0.681 ns fast (the DAC port); lane +1.631 ns | 64 |
| Hold, every corner | at least 0 (0.05 ns uncertainty) | chip +0.086 ns (shift, fast), +0.088 ns (func, fast); lane +0.074 ns | the same | 64 |
| Core power | sign-off's power less the pads over the sustained workload at the typical corner, at most 27.4 mW at 133 MHz, pads within 1% of 61.24 mW | 23.82 mW less the pads, pads 61.17 mW (`own-power`); lanes 1.001 mW in their own run, 1.003 to 1.046 mW per instance on the chip workload | 25.08 mW less the pads, reported beside (clock trunk +11%, ungated registers +10%); lanes 1.026 mW, 1.028 to 1.068 mW per instance | 64 |
| Core clock tree | mean insertion at most 2.4 ns, skew at most 0.6 ns at the slow corner, lanes within 0.1 ns of the top | 2.100 ns mean, 0.376 ns skew, lanes 2.080 ns against 2.100 ns; clock pin slew 125 ps at typical against 150 (`own-clock-tree`, sign-off) | one tree for both | 64 |
| SRAM clock feed | one lead for all eight banks, listed apart | 0.282 to 0.380 ns at the slow corner, 0.122 to 0.167 ns at the fast one (`own-clock-tree`, without derates) | one feed for both | 64 |
| Flow's final report | within 50 ps of sign-off for every class, both corners, both modes | | 44 classes equal to `lrx_chip_150`'s at the report's 1 ps (`chip-report-against-signoff`) | 64 |
| Reset trees | recovery and removal of every synchronized reset at both corners | recovery at least +2.19 ns, removal +0.32 ns (sign-off) | recovery at least +1.36 ns (the link reset into the deskew's input registers), removal +0.32 ns | 64 |
| Crosstalk | peak glitch at most 0.3 of the supply on every clock, clear, scan enable and test-mode net, gated leaves included | first route chip 0.301 slow (one net over), 0.293 fast; after one repair round 0.263 and 0.269; lane 0.200 and 0.188 (`crosstalk`) | one layout | 64 |
| Data transition | at most 0.75 ns on the core and lane clocks' data paths, and on the scan enable and test-mode trees | worst 0.539 ns chip, 0.458 ns lane (`data-slew`); 0.293 ns on the trees (`tree-slew`) | one layout | 64 |
| Throughput | at least 90 MSPS with back-to-back 256-byte payloads | 90.01 MSPS (`test=workload`) | 90.01 MSPS | 64 |
| Data latency | at most 12 core cycles, 9 in the locked testbench | 9 cycles on the RTL and on the chip's final netlist (`own-latency`) | 9 cycles on both | 64 |
| Lane input window | data 1.0 to 4.0 ns after each lane clock edge | met (sign-off, pin-timed, both edges) | met | 64 |
| DAC port | 5.0 ns / 1.0 ns to the forwarded clock, 10 pF | met at both corners, setup +0.681 ns at the fast corner | met, the same | 64 |
| Capture and shift modes | every path on core_clk at the tester's 40 ns, both corners, in both grades | setup +4.288 ns slow, hold +0.075 ns fast in either mode (`own-flat-timing`) | the same 40 ns modes | 64 |
| Flat timing, functional | both levels flat at each grade's period | setup +1.109 ns slow, +0.666 ns fast; hold +0.075 ns | setup +0.681 ns slow, +0.666 ns fast; hold +0.075 ns | 64 |
| Static IR drop | 3% per rail, 2% chip and 1% lane | VDD chip 0.073% + lane 0.018% = 0.091%; VSS 0.084% + 0.023% = 0.108% (`own-ir-sum`) | VDD 0.080% + 0.018% = 0.098%; VSS 0.093% + 0.024% = 0.117% | 64 |
| Size | about 30,000 cells planned, deskew depth 16 to 64 | 23,780 at synthesis at depth 64 (19,764 and four lanes of 1,004), so the planned size is corrected to the measured one | one netlist | 64 |
| Die | height from the west pad column, width for 50% at synthesis, at most 5,000,000 um2 | 1,690 x 2,920 um = 4,934,800 um2, release 3.0's outline | the same | 64 |
| Utilization | 50% at synthesis | routed 62.8% chip, 60.7% lane (`flow/utilization.py`) | the same | 64 |
| Signal layers | Metal1 to Metal5 | chip: no signal wire above Metal5, ports on the TopMetal2 bond pads (`flow/check_signal_layers.py`); lane: routed below Metal5 | the same | 64 |
| DRC and LVS | clean, density rules included | clean at both levels (64); the kit's extra rules clean on the chip (`signoff/lrx_chip_extra.toml`, lanes as black boxes) and on the lane (`signoff/lrx_lane_extra.toml`, density not checked) on run 63's layout, whose DEFs equal run 64's | one layout | 63, 64 |
| Scan | every chain shifts | 16 chip chains and the lane's chain, 0 failures (`routed-scan-sim`) | shift at 40 ns in both grades | 64 |
| Spare cells | 30 sets as the specification places them | 480 cells in 30 sets, in the hand-off's spare-cell file, read against the netlist by `make handoff-check` | the same | 64 |
| Hand-off | views of both levels, constraints of each grade | HANDOFF CHECK PASS; HANDOFF TIMING PASS | HANDOFF TIMING PASS | 64 |
| Sign-off | both levels at both grades | SIGNOFF PASS (`lrx_lane`, `lrx_chip`), release runs too | SIGNOFF PASS (`lrx_lane_150`, `lrx_chip_150`), release runs too | 64 |

The signal layer rule is checked at each level where it can hold. At the lane, sign-off's routing check
holds the top layer to the lane's limit. At the chip, the signal ports are the bond pads, which lie on
TopMetal2 with the pad ring, so the rule is held by the router's layer range (Metal2 to Metal5, checked
on the placed chip by `flow/check_floorplan.py`) and by `flow/check_signal_layers.py`, which runs on the
placed DEF in CI and on the routed DEF in `make signoff`.

What stays open is listed in the release notes. Sign-off's mutant check catches 26 of 30 chip mutants
(exactly its bar) and 17 of 20 in control logic, and 27 of 30 lane mutants (one more proved equivalent)
and 20 of 20 (run 64; release 4.1's RTL redraws the chip's mutants). The chip's survivors 0, 12, 25, 26,
91, 104 and 109 escape the locked testbench, and each is caught by a unit testbench, and so are the
lane's survivors 6, 9 and 21 (verification plan, "Mutants"). The flow's final report extracts the final DEF in OpenROAD with the
kit's rules, which gives sign-off's SPEF, scales it to each corner's capacitance and times it in
OpenROAD, so every class of both modes at both corners agrees with sign-off's within 0.5 ps (runs 54,
57 and 64). The router's timer had read the forwarded-clock ports and the lockup latches up to 58 ps
pessimistic at the slow corner (runs 47 and 54).

RTL freeze: the RTL was frozen at commit fd6998f. After it, these changes went in, each with its reason.
The reset synchronizer's test-mode select became a kit mux cell (commit 54003b2), so that the crossing
check sees every core-domain reset behind its synchronizer. For release 1.3 the underflow toggle got a
converter-domain reset synchronizer of its own, fed by `rst_n` alone (commit c802a30), because a soft
reset of the converter domain added one count to UNDERFLOWS (design review D16). After release 1.3 the
underflow toggle flips from a registered underflow under the converter domain's reset (commit 0e440c3),
because a soft reset inside a packet could still add one count (design review D17). Release 3.0 folds
release 2.1's sample format select into `rtl/` (commit 9952dfb) without its test_mode gate, since the
scan chain's output mux lies after the format mux (specification, "Sample format select"). Its power
work adds the coarse clock gates on the deskew FIFOs, the converter FIFO and the answer queue (commits
5d497e2 and 99e9b2c), whose reason is the clock power that run 46's breakdown found above the word gates
(13.75 of 32.28 mW in the trunk and the gates' clock pins), and the entry gates of the lanes' elastic FIFOs
(commit 4a2026d), whose 120 storage registers took the lane clock in every cycle. The testbench is locked
from release 3.0 on, and every change passed it with the unit benches and the equivalence check.
Release 4.1 mends five faults against the interface specification: the deskew's training (commits 1258d83
and 3351b8a) and reference choice (25e49bf), the accept unit's reset split (d81b3fb) and the answer drop
report's reset (9895d5a), each with a unit bench test that fails on release 4.0's RTL.

Up to release 1.3 every layout was built from release 1.1's RTL, and the crosstalk ECO of release 1.2,
the functional ECO of release 1.3 and the metal-only ECO of release 2.1 were scripted stages on earlier
databases, each with its own sign-off configuration under the same limits. Those files are kept in
`eco/`, outside the build and CI, and run at the releases' commits.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design and bench of all four configurations (both levels at both grades), mutants and coverage at both levels, the unit benches, both levels through global placement with the placed and floorplan checks, the equivalence check, early sign-off of all four configurations, the chip's signal layers on the placed DEF, and the bond list against the floorplan |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, closed at 150 MHz, the whole sign-off of `lrx_lane`, `lrx_lane_150`, `lrx_chip` and `lrx_chip_150`, the project's own checks at both grades (`make -f flow/flow.mk release-checks`: flat timing in every mode with functional mode at 7.5 and 6.667 ns, outputs after reset, latency on the final netlist at both periods, port clocks, clock trees with each SRAM bank's lead, IR sum of each grade, scan shift through every chain, bond list against the layout, signal layers, utilization, reset trees, crosstalk, data transition at both levels and on the scan enable and test-mode trees, the power target with both grades' power by class, and the flow's final report against sign-off), then `make handoff` and `make handoff-timing` |
| `make -f flow/flow.mk chip-crosstalk-repair` | the stage after routing that `make signoff` runs: every net over 0.28 of the supply in the crosstalk check routed again on the wide rule at five times the spacing, up to three rounds, failing unless the last measure passes; the long nets of the check's classes already take that rule after global routing. `CHIP_DOWNSIZE=1` adds release 3.0's downsizing stage ahead of it, which the release flow leaves out |
| `make -f flow/flow.mk own-power` | after `make signoff`: sign-off's chip power less the pads at 133 MHz against release 3.0's target of 27.4 mW, the pads within 1% of 61.24 mW, and both grades' power by class with each lane instance beside it |
| `make -f flow/flow.mk crosstalk` | the crosstalk check on both routed levels |
| `make -f flow/flow.mk chip-report-against-signoff REPORT_SIGNOFF=DIR` | after `make signoff` (or `chip-final-report` on a routed chip as it stands): the flow's final report against a chip sign-off's timing (`build/signoff/lrx_chip_150` by default), worst slack of every class in both modes at both corners, failing on a class over 50 ps, a class on one side only, another core period or an unreadable line |
| `make -f flow/flow.mk chip-reset-report` | each synchronized reset's pins, buffers passed, insertion, recovery and removal at both corners on the routed chip |
| `signoff run signoff/lrx_chip_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the chip, which the normal chip configuration leaves out above 10,000 cells (`lrx_lane_extra.toml` for the lane) |
| `make handoff` | after `make signoff`: the hand-off views of both levels into `build/handoff/` (GDS, LEF, netlist, scan chains, the chip's spare cells with the state of each, and Liberty, SPEF and constraints of every mode at each corner, the chip's LEF being its die abstract and its Liberty a timing model of the die), then `make handoff-check`; `SPARE_JOINED=FILE` adds the cells that a fix gives to the spare sets, and `make handoff-spare-cells` writes the spare-cell file alone |
| `make handoff-timing RUN=N` | after `make handoff`: each hand-off view against flat timing on sign-off's netlists and parasitics, worst setup and hold per level, mode, corner and port class, into `doc/handoff_timing.inc`; fails where a view shows a violation that flat timing lacks |
| `make handoff-check` | each level's GDS held to its abstract, each scan description's cells found in the netlist, the chip's spare cells found there in their state (left cells tied off, taken cells connected), and every other hand-off file read back in a plain timing session, each level, mode and corner in its own; fails on a missing file, an error, an unmatched name, a net without parasitics or an output whose net reaches no other pin, unless that output is a listed spare cell's (then counted apart and named in the summary) |
| `make handoff-check-cases` | after `make handoff` of release 2.0's chip (ef4a6ec), which the cases are written against: the check on copies of the hand-off with each `tests/cases/spare_cells_*.txt` as the spare-cell file, each of which must fail with the problems it lists |
| `make -f flow/pictures.mk chip-pictures` | after `make signoff`: the labelled layout picture of the chip (`runs/lrx_chip_final.png`) and close views of one spare-cell set (`runs/lrx_chip_spare_close*.png`); `PICTURE_DEF` and `CLOSE_CELLS` name another layout and other cells (`CLOSE_CELLS='lrx_sram_*' CLOSE_REACH=2500 CLOSE_SIZE=300 CLOSE_PNG=runs/lrx_chip_sram_feed_close.png` for the SRAM clock feed) |
| `make -f flow/flow.mk own-checks` | the project's own checks on the final layouts: flat timing in every mode, outputs after reset, latency on the netlist, port clocks, clock trees, IR sum |
| `make -f flow/flow.mk data-slew SLEW_SPEF_LANE=F SLEW_SPEF_CHIP=F` | after `make signoff`: data nets over the constraints' max transition at both levels, on the SPEF files given (sign-off's slow corner) |
| `make -f flow/flow.mk tree-slew` | after `make signoff`: transition on every pin of the chip's scan enable and test-mode select trees at the slow corner on sign-off's parasitics, against the constraints' 0.75 ns |
| `make -f flow/flow.mk chip-power POWER_STAGE=4_cts` | the chip's power over the testbench's workload at the typical corner for a stage's database (`3_place`, `4_cts`, or `6_final` by default): the workload on its netlist with the routed lane's, the SAIF of every net, each instance's power in sign-off's columns and the breakdown by class, into `build/power/STAGE/`; the layout is read in OpenROAD, whose register power is sign-off's, unless `POWER_OPENROAD=` is given empty (run 46) |
| `make -f flow/flow.mk lane-power` | each lane instance's power on the chip workload's activity, from the routed lane's database and extraction |
| `python3 flow/power_breakdown.py --instances T --netlist V --lane-report R --report J --activity-tcl A` | a routed chip's power by net class, with each class's toggles per core cycle, the clock power by unit and the deskew's share, from sign-off's `power/instances.tsv`, `layout/final.v` and activity file (or the flow's, with `--saif`); fails on a missing or unread section or totals that differ from the report's |
| `python3 flow/compare_runs.py A/report.json B/report.json` | a before-and-after table of two sign-off reports of one level, for the run records |
| `make -f flow/flow.mk results SIGNOFF_RUN=N` and `bus-plan SIGNOFF_RUN=N` | after `make signoff`: the results tables (`doc/results_tables.rst` at 133 MHz, `doc/results_tables_150.rst` at 150 MHz) and the bus plan tables of each grade |
| `python3 flow/endpoint_classes.py` | every endpoint of a routed chip grouped by class and unit with its slack at each core period, on sign-off's extraction (run 53) |
| `make -f flow/flow.mk glitch-immunity` | the smallest glitch on each clear, clock, scan enable and test-mode select pin that makes the receiving cell act, at three corners by ngspice on the kit's cell netlists, which sets the crosstalk bound (about 8 minutes, three simulations at once) |

Results go to `build/`, which may be a link to a larger disk. A stage is redone only when the content of its
inputs changes.

The project needs these tools on the path: `signoff` (the project's sign-off, configured in `signoff/`),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout, ngspice, and the IHP SG13G2 kit at
`$PDK_ROOT`. Synthesis, placement and routing, simulation and equivalence tools and the flow's use of them are
described in [tools/README.rst](tools/README.rst).

## Contents

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `lrx_chip` is the top and `lrx_lane` the lane partition |
| `tb/`, `tests/` | the chip testbench, unit benches, generated cases and the case generator |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | timing constraints by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan generator, power grid, scan, placement and checks |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configurations of both levels at both grades, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review table, verification plan, bond list, bus plan, results, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the ECO scripts, patches and sign-off configurations of releases 1.2, 1.3 and 2.1, outside the build, each run at its release's commit |
