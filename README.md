# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz. The design has about 24,900 cells at
synthesis (19,783 at the top and four lanes of 1,283) with eight 256x32 SRAMs in a 70-pad ring, and each
lane is a hardened partition placed four times. The plan's size of about 30,000 cells assumed no clock
gates and is corrected to the measured one at the largest deskew depth, 64 (specification, "Size estimate
and deskew depth").

![Chip after routing, release 2.1 (run 45): lanes, SRAM banks and regions labelled](runs/lrx_chip_final.png)

Close views of release 2.1's metal-only ECO (run 45): the spare cells it took, with their nets, in
`runs/lrx_chip_meco_close*.png`. Release 2.0's chip (run 41): one spare-cell set in
`runs/lrx_chip_spare_close*.png`, and the SRAM clock feed's trunk and chain buffers with their nets in
`runs/lrx_chip_clock_close*.png`. Close views of release 1.3's functional ECO are in
`runs/lrx_chip_feco_close_*.png`.

## Targets and results

HEAD builds release 2.1. `make signoff` rebuilds release 2.0 from `rtl/` (both levels to GDS with the
reset, pad and clock trees, the clock wiring rules and the spare cells built in), then builds the sample
format select (CONTROL bit 3, offset binary for the DAC) into that routed chip by a metal-only ECO on its
spare cells (`eco/`), signs off `lrx_lane`, `lrx_chip` and the ECO chip `lrx_chip-meco`, and runs the own
checks on the ECO chip with the lane (`make -f eco/meco.mk meco-checks`). Release 2.1 is commit 92da4bd,
and every figure below comes from run 45, one `make signoff` of that commit on a clean checkout with an
empty build folder: **SIGNOFF PASS for `lrx_lane` (28 passed), `lrx_chip` (31 passed, release 2.0 rebuilt
with its final DEF equal to run 41's) and `lrx_chip-meco` (32 passed)**, and every own check passes on the
ECO chip. `signoff/pending` is empty, so release 2.1 is signed off. The commits after 92da4bd change
the hand-off's spare-cell file and check, the bus plan's table of buses and the documents only.
Release 2.0 (ef4a6ec, run 41), 1.3 (c2ebb64), 1.2 (dd01452), 1.1 (60e93b1) and 1.0 (6b40349) are built
at their own commits, a clean clone beside the lock with `make signoff`, and are described in
[doc/release_notes.rst](doc/release_notes.rst).

| target | specification | measured | run |
|---|---|---|---|
| Core clock | 7.5 ns, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV | chip +0.829 ns slow (the DAC port; SRAM read path +0.977 ns), +0.554 ns fast (the DAC port, through the format mux); lane +1.981 ns slow | 45 |
| Hold, every corner | at least 0 (0.05 ns uncertainty) | chip +0.132 ns (shift, fast), +0.138 ns (func, fast); lane +0.088 ns | 45 |
| Core clock tree | mean insertion at most 2.4 ns, skew at most 0.6 ns at the slow corner, lanes within 0.1 ns of the top | 2.217 ns mean, 0.221 ns skew, lanes 2.241 ns against 2.216 ns (`own-clock-tree`) | 45 |
| Reset trees | recovery and removal of every synchronized reset at both corners | link reset 12 to 27 cells for 1,412 pins, recovery +2.93 ns at the slow corner, worst removal +0.22 ns at the fast corner (sign-off); every reset's figures in the specification's reset table (`chip-reset-report`) | 45 |
| Crosstalk | peak glitch at most 0.3 of the supply on nets ahead of clears, clock pins, the scan enable and the test-mode select | lane 0.233 slow, 0.225 fast; chip 0.250 slow, 0.276 fast, the ECO's nets included (`make -f eco/meco.mk meco-checks`) | 45 |
| Data transition | at most 0.75 ns on the core and lane clocks' data paths, and on the scan enable and test-mode trees | worst 0.619 ns chip, 0.434 ns lane (`data-slew`); 0.198 ns on the trees (`tree-slew`) | 45 |
| Throughput | at least 90 MSPS with back-to-back 256-byte payloads | 90.01 MSPS (`test=workload`, in both formats) | 45 |
| Data latency | at most 12 core cycles | 9 cycles on the RTL, and 9 on the chip's final netlist for the shortest and longest packet and the bank-conflict candidates | 45 |
| Lane input window | data 1.0 to 4.0 ns after each lane clock edge | met (sign-off, pin-timed, both edges) | 45 |
| DAC port | 5.0 ns / 1.0 ns to the forwarded clock, 10 pF | met at both corners (sign-off slack and port skew), setup +0.554 ns at the fast corner | 45 |
| Static IR drop | 3% per rail, 2% chip and 1% lane | VDD chip 0.091% + lane 0.019% = 0.110%; VSS 0.116% | 45 |
| Size | about 30,000 cells planned, deskew depth 16 to 64 | 24,915 at synthesis at depth 64, so the planned size is corrected to the measured one | 41 |
| Die | height from the west pad column, width for 50% at synthesis, at most 5,000,000 um2 | 1,710 x 2,920 um = 4,993,200 um2, core 1,009 x 2,215 um | 41 |
| Utilization | 50% at synthesis | 50% at synthesis by construction; routed 64.7% chip, 58.6% lane (`flow/utilization.py`) | 45 |
| Signal layers | Metal1 to Metal5 | chip: no signal wire above Metal5, ports on the TopMetal2 bond pads (`flow/check_signal_layers.py`); lane: routed on Metal2 to Metal4, held to its top layer of Metal5 by its sign-off | 45 |
| Global routing | no overflow | none after the router's repairs | 41 |
| DRC and LVS | clean, density rules included | clean at both levels and on the ECO chip; the kit's extra rules clean on the ECO chip (`signoff/lrx_chip_meco_extra.toml`) and on the lane (`signoff/lrx_lane_extra.toml`) | 45 |
| Power | sustained workload | 93.52 mW over the workload in both formats, of which 61.24 mW in the pads | 45 |
| Spare cells | 30 sets as the specification places them | 480 cells, 9,689 um2; the ECO took 15 and three cells joined the list (two repair inverters and a freed tie cell), all in the hand-off's spare-cell file with their state, read against the netlist by `make handoff-check` | 45 |
| Lane partition | signed off | SIGNOFF PASS (`lrx_lane`), release run too | 45 |
| Sample format select | CONTROL bit 3 selects offset binary on `dac_d`, within four dac_clk edges, each sample whole | the patched bench in both formats, failing on release 2.0's RTL (run 42); sign-off's bench, gate simulation, equivalence and RTL checks on the ECO chip | 45 |
| Metal-only ECO | spare cells only, every cell in its place | [frozen] base layers, pins, pin order and outline kept: 0 cells added, removed, moved or resized, 227 nets routed again | 45 |
| Chip | signed off | SIGNOFF PASS (`lrx_chip-meco`), release run too; every own check passes; release 2.0 (`lrx_chip`) rebuilt exactly and SIGNOFF PASS | 45 |

The signal layer rule is checked at each level where it can hold. At the lane, sign-off's routing check
holds the top layer to the lane's limit. At the chip, the signal ports are the bond pads, which lie on
TopMetal2 with the pad ring, so the rule is held by the router's layer range (Metal2 to Metal5, checked
on the placed chip by `flow/check_floorplan.py`) and by `flow/check_signal_layers.py`, which runs on the
placed DEF in CI and on the routed DEF in `make signoff`.

What stays open is listed in the release notes. Sign-off's mutant check catches 29 of 30 chip mutants and
18 of 20 in control logic, on release 2.0 and on the ECO's patched design. Its chip survivors (25, 103 and 108) show at no pin of the chip and are caught
by unit testbenches. Lane mutant 20 is caught by the lane unit bench, and lane mutant 8 is the lane fed
an inverted lane clock, which the interface allows. The flow's stage reports after global and detailed
routing read the router's and the flow's extracted parasitics. The chip's final report reads the flow's
extraction without the port nets, whose pad pin shapes it counted as wire, and at sign-off's capacitance
for each corner, so in functional mode every path class is within 50 ps of sign-off's (integration notes).

RTL freeze: the RTL was frozen at commit fd6998f. After it, three changes went in, each with its reason. The
reset synchronizer's test-mode select became a kit mux cell (commit 54003b2), so that the crossing check
sees every core-domain reset behind its synchronizer. For release 1.3 the underflow toggle got a
converter-domain reset synchronizer of its own, fed by `rst_n` alone (commit c802a30), because a soft
reset of the converter domain added one count to UNDERFLOWS (design review D16, the failing case
`make -C tests/unit/underflow dac_reset`). After release 1.3 the underflow toggle flips from a registered
underflow under the converter domain's reset (commit 0e440c3), because a soft reset inside a packet could
still add one count when a dac_clk edge fell between the clears of the converter FIFO's read side and the
DAC output (design review D17, the failing case `make -C tests/unit/underflow soft_reset`). No layout holds
this change but release 2.0's build, which is built from `rtl/`. Release 2.1's sample format select is not
in `rtl/`: it is a patch, `eco/offset_binary_rtl.patch`, with the testbench's in
`eco/offset_binary_tb.patch`, which `make -f eco/meco.mk meco-sources` applies to copies in
`build/meco_src` (run 42 shows the patched bench failing on release 2.0's RTL).

Up to release 1.3 every layout was built from release 1.1's RTL: make took
`eco/underflow_clear.patch` out of a copy of `rtl/` and checked each file against release 1.1's hashes
(`eco/rtl.mk` at commit c2ebb64). The crosstalk ECO of release 1.2 and the functional ECO of release 1.3
were scripted stages on those databases, each with its own sign-off configuration under the same
limits. Those files stay at the releases' commits. `eco/` now holds release 2.1's metal-only ECO
(`eco/meco.mk`, `eco/metal_eco.tcl`), which starts from release 2.0's routed chip as `make signoff`
rebuilds it and is signed off as `lrx_chip-meco` (`signoff/lrx_chip_meco.toml`, with a [frozen] table
that keeps base layers, pins, pin order and outline).

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design, bench, mutants and coverage at both levels and on release 2.1's patched design (`lrx_chip-meco`), the unit benches, both levels through global placement with the placed and floorplan checks, the equivalence check, early sign-off of both levels, the chip's signal layers on the placed DEF, and the bond list against the floorplan |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS (release 2.0), the metal-only ECO on that chip (release 2.1), the whole sign-off of `lrx_lane`, `lrx_chip` and `lrx_chip-meco`, and the project's own checks on the ECO chip with the lane (flat timing in every mode, outputs after reset, latency on the final netlist, port clocks, clock trees, IR sum, scan shift through every chain, bond list against the layout, signal layers, utilization, reset trees, crosstalk, data transition at both levels and on the scan enable and test-mode trees) |
| `make -f eco/meco.mk chip-meco-gds` | after release 2.0's chip: the ECO stage on its routed database (spare cells only, the changed nets routed again), metal fill, the final report, the ECO's timing in both modes at both corners on its own extraction (failing on any driven net without parasitics) and the GDS |
| `make -f eco/meco.mk meco-checks` | after `make signoff`: the own checks above on the ECO chip, into `build/own_checks_meco` and folders ending in `_meco` |
| `make -f eco/meco.mk meco-parasitics-probe` | the ECO's timing step on a copy of its extraction without one new wire, which must fail |
| `make -f flow/flow.mk crosstalk` | the crosstalk check on both routed levels |
| `make -f flow/flow.mk chip-reset-report` | each synchronized reset's pins, buffers passed, insertion, recovery and removal at both corners on the routed chip |
| `signoff run signoff/lrx_chip_meco_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the ECO chip, which the normal chip configuration leaves out (`lrx_chip_extra.toml` for release 2.0's chip, `lrx_lane_extra.toml` for the lane) |
| `make handoff` | after `make signoff`: the hand-off views of release 2.1 (the ECO chip and release 2.0's lane; `HANDOFF_CHIP=base` for release 2.0's chip) into `build/handoff/` (GDS, LEF, netlist, scan chains, the chip's spare cells with the state of each, and Liberty, SPEF and constraints of every mode at each corner, the chip's LEF being its die abstract and its Liberty a timing model of the die), then `make handoff-check`; `SPARE_JOINED=FILE` adds the cells that a fix gives to the spare sets, and `make handoff-spare-cells` writes the spare-cell file alone |
| `make handoff-timing RUN=N` | after `make handoff`: each hand-off view against flat timing on sign-off's netlists and parasitics, worst setup and hold per level, mode, corner and port class, into `doc/handoff_timing.inc`; fails where a view shows a violation that flat timing lacks |
| `make handoff-check` | each level's GDS held to its abstract, each scan description's cells found in the netlist, the chip's spare cells found there in their state (left cells tied off, taken cells connected), and every other hand-off file read back in a plain timing session, each level, mode and corner in its own; fails on a missing file, an error, an unmatched name, a net without parasitics or an output whose net reaches no other pin, unless that output is a listed spare cell's (then counted apart and named in the summary) |
| `make handoff-check-cases` | after `make handoff HANDOFF_CHIP=base` (release 2.0's chip, which the cases are written against): the check on copies of the hand-off with each `tests/cases/spare_cells_*.txt` as the spare-cell file, each of which must fail with the problems it lists |
| `make -f flow/pictures.mk chip-pictures` | after `make signoff`: the labelled layout picture of the chip (`runs/lrx_chip_final.png`) and close views of one spare-cell set (`runs/lrx_chip_spare_close*.png`); `PICTURE_DEF` and `CLOSE_CELLS` name another layout and other cells (`CLOSE_CELLS='lrx_sram_trunk* lrx_sram_chain*' CLOSE_REACH=300 CLOSE_PNG=runs/lrx_chip_clock_close.png` for the SRAM clock feed) |
| `make -f flow/flow.mk own-checks` | the project's own checks on the final layouts: flat timing in every mode, outputs after reset, latency on the netlist, port clocks, clock trees, IR sum |
| `make -f flow/flow.mk data-slew SLEW_SPEF_LANE=F SLEW_SPEF_CHIP=F` | after `make signoff`: data nets over the constraints' max transition at both levels, on the SPEF files given (sign-off's slow corner) |
| `make -f flow/flow.mk tree-slew` | after `make signoff`: transition on every pin of the chip's scan enable and test-mode select trees at the slow corner on sign-off's parasitics, against the constraints' 0.75 ns |
| `make -f flow/flow.mk chip-power POWER_STAGE=4_cts` | the chip's power over the testbench's workload at the typical corner for a stage's database (`3_place`, `4_cts`, or `6_final` by default): the workload on its netlist with the routed lane's, the SAIF of every net, each instance's power in sign-off's columns and the breakdown by class, into `build/power/STAGE/`; the layout is read in OpenROAD, whose register power is sign-off's, unless `POWER_OPENROAD=` is given empty (run 46) |
| `make -f flow/flow.mk lane-power` | each lane instance's power on the chip workload's activity, from the routed lane's database and extraction |
| `python3 flow/power_breakdown.py --instances T --netlist V --lane-report R --report J --activity-tcl A` | a routed chip's power by net class, with each class's toggles per core cycle, the clock power by unit and the deskew's share, from sign-off's `power/instances.tsv`, `layout/final.v` and activity file (or the flow's, with `--saif`); fails on a missing or unread section or totals that differ from the report's |
| `python3 flow/compare_runs.py A/report.json B/report.json` | a before-and-after table of two sign-off reports of one level, for the run records |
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
| `eco/` | release 2.1: the RTL and testbench patches and the metal-only ECO stage with its timing and parasitics checks |
| `tb/`, `tests/` | the chip testbench, unit benches, generated cases and the case generator |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | timing constraints by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan generator, power grid, scan, placement and checks |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review table, verification plan, bond list, bus plan, results, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
