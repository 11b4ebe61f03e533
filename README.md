# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz. The design has about 24,900 cells at
synthesis (19,783 at the top and four lanes of 1,283) with eight 256x32 SRAMs in a 70-pad ring, and each
lane is a hardened partition placed four times. The plan's size of about 30,000 cells assumed no clock
gates and is corrected to the measured one at the largest deskew depth, 64 (specification, "Size estimate
and deskew depth").

![Chip after routing, release 2.0 (run 41): lanes, SRAM banks and regions labelled](runs/lrx_chip_final.png)

Close views of release 2.0's chip (run 41): one spare-cell set in `runs/lrx_chip_spare_close*.png`, and the SRAM
clock feed's trunk and chain buffers with their nets in `runs/lrx_chip_clock_close*.png`. Close views of
release 1.3's functional ECO are in `runs/lrx_chip_feco_close_*.png`.

## Targets and results

HEAD builds release 2.0 from `rtl/`: `make signoff` rebuilds both levels to GDS with the reset, pad and
clock trees, the clock wiring rules and the spare cells built in, with no patch recovery and no ECO stage,
then signs off `lrx_lane` and `lrx_chip` and runs the own checks (`make -f flow/flow.mk release-checks`).
Release 2.0 is commit ef4a6ec, and every figure below comes from run 41, one `make signoff` of that commit
on a clean checkout with an empty build folder: **SIGNOFF PASS for `lrx_lane` (28 passed) and `lrx_chip`
(31 passed)**, and every own check passes, crosstalk included. `signoff/pending` is empty, so release 2.0
is signed off. Releases 1.3 (c2ebb64), 1.2 (dd01452), 1.1 (60e93b1) and 1.0 (6b40349) are built at
their own commits, a clean clone beside the lock with `make signoff`, and are described in
[doc/release_notes.rst](doc/release_notes.rst).

| target | specification | measured | run |
|---|---|---|---|
| Core clock | 7.5 ns, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV | chip +0.977 ns slow (SRAM read path), +0.799 ns fast (the DAC port); lane +1.981 ns slow | 41 |
| Hold, every corner | at least 0 (0.05 ns uncertainty) | chip +0.133 ns (shift, fast), +0.138 ns (func, fast); lane +0.088 ns | 41 |
| Core clock tree | mean insertion at most 2.4 ns, skew at most 0.6 ns at the slow corner, lanes within 0.1 ns of the top | 2.217 ns mean, 0.221 ns skew, lanes 2.241 ns against 2.216 ns (`own-clock-tree`) | 41 |
| Reset trees | recovery and removal of every synchronized reset at both corners | link reset 12 to 27 cells for 1,412 pins, recovery +2.93 ns at the slow corner, worst removal +0.22 ns at the fast corner (sign-off); every reset's figures in the specification's reset table (`chip-reset-report`) | 41 |
| Crosstalk | peak glitch at most 0.3 of the supply on nets ahead of clears, clock pins, the scan enable and the test-mode select | lane 0.233 slow, 0.225 fast; chip 0.250 slow, 0.276 fast (`make -f flow/flow.mk crosstalk`) | 41 |
| Data transition | at most 0.75 ns on the core and lane clocks' data paths, and on the scan enable and test-mode trees | worst 0.621 ns chip, 0.434 ns lane (`data-slew`); 0.198 ns on the trees (`tree-slew`) | 41 |
| Throughput | at least 90 MSPS with back-to-back 256-byte payloads | 90.01 MSPS (`test=workload`) | 41 |
| Data latency | at most 12 core cycles | 9 cycles on the RTL, and 9 on the chip's final netlist for the shortest and longest packet and the bank-conflict candidates | 41 |
| Lane input window | data 1.0 to 4.0 ns after each lane clock edge | met (sign-off, pin-timed, both edges) | 41 |
| DAC port | 5.0 ns / 1.0 ns to the forwarded clock, 10 pF | met at both corners (sign-off slack and port skew) | 41 |
| Static IR drop | 3% per rail, 2% chip and 1% lane | VDD chip 0.091% + lane 0.019% = 0.111%; VSS 0.116% | 41 |
| Size | about 30,000 cells planned, deskew depth 16 to 64 | 24,915 at synthesis at depth 64, so the planned size is corrected to the measured one | 41 |
| Die | height from the west pad column, width for 50% at synthesis, at most 5,000,000 um2 | 1,710 x 2,920 um = 4,993,200 um2, core 1,009 x 2,215 um | 41 |
| Utilization | 50% at synthesis | 50% at synthesis by construction; routed 64.7% chip, 58.6% lane (`flow/utilization.py`) | 41 |
| Signal layers | Metal1 to Metal5 | chip: no signal wire above Metal5, ports on the TopMetal2 bond pads (`flow/check_signal_layers.py`); lane: routed on Metal2 to Metal4, held to its top layer of Metal5 by its sign-off | 41 |
| Global routing | no overflow | none after the router's repairs | 41 |
| DRC and LVS | clean, density rules included | clean at both levels; the kit's extra rules clean on the chip (`signoff/lrx_chip_extra.toml`) | 41 |
| Power | sustained workload | 93.93 mW, of which 61.56 mW in the pads | 41 |
| Spare cells | 30 sets as the specification places them | 480 cells, 9,689 um2, in the hand-off's spare-cell file, read against the netlist by `make handoff-check` | 41 |
| Lane partition | signed off | SIGNOFF PASS (`lrx_lane`), release run too | 41 |
| Chip | signed off | SIGNOFF PASS (`lrx_chip`), release run too; every own check passes | 41 |

The signal layer rule is checked at each level where it can hold. At the lane, sign-off's routing check
holds the top layer to the lane's limit. At the chip, the signal ports are the bond pads, which lie on
TopMetal2 with the pad ring, so the rule is held by the router's layer range (Metal2 to Metal5, checked
on the placed chip by `flow/check_floorplan.py`) and by `flow/check_signal_layers.py`, which runs on the
placed DEF in CI and on the routed DEF in `make signoff`.

What stays open is listed in the release notes. Sign-off's mutant check catches 29 of 30 chip mutants and
18 of 20 in control logic. Its chip survivors (25, 103 and 108) show at no pin of the chip and are caught
by unit testbenches. Lane mutant 20 is caught by the lane unit bench, and lane mutant 8 is the lane fed
an inverted lane clock, which the interface allows. The flow's stage reports after global and detailed
routing read the router's and the flow's extracted parasitics; the flow's extraction gives the pad nets
about eight times the delay that sign-off's does, so sign-off's figures are the ones quoted (the record of
runs 36 to 41 gives both).

RTL freeze: the RTL was frozen at commit fd6998f. After it, three changes went in, each with its reason. The
reset synchronizer's test-mode select became a kit mux cell (commit 54003b2), so that the crossing check
sees every core-domain reset behind its synchronizer. For release 1.3 the underflow toggle got a
converter-domain reset synchronizer of its own, fed by `rst_n` alone (commit c802a30), because a soft
reset of the converter domain added one count to UNDERFLOWS (design review D16, the failing case
`make -C tests/unit/underflow dac_reset`). After release 1.3 the underflow toggle flips from a registered
underflow under the converter domain's reset (commit 0e440c3), because a soft reset inside a packet could
still add one count when a dac_clk edge fell between the clears of the converter FIFO's read side and the
DAC output (design review D17, the failing case `make -C tests/unit/underflow soft_reset`). No layout holds
this change but release 2.0's build, which is built from `rtl/`.

Up to release 1.3 every layout was built from release 1.1's RTL: make took
`eco/underflow_clear.patch` out of a copy of `rtl/` and checked each file against release 1.1's hashes
(`eco/rtl.mk` at commit c2ebb64). The crosstalk ECO of release 1.2 and the functional ECO of release 1.3
were scripted stages on those databases (`eco/`), each with its own sign-off configuration under the same
limits. Those files stay at the releases' commits; release 2.0's `make signoff` builds from `rtl/` and
signs off `lrx_lane` and `lrx_chip` alone.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design, bench, mutants and coverage at both levels, the unit benches, both levels through global placement with the placed and floorplan checks, the equivalence check, early sign-off of both levels, the chip's signal layers on the placed DEF, and the bond list against the floorplan |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, the whole sign-off of each, and the project's own checks on them (flat timing in every mode, outputs after reset, latency on the final netlist, port clocks, clock trees, IR sum, scan shift through every chain, bond list against the layout, signal layers, utilization, reset trees, crosstalk, data transition at both levels and on the scan enable and test-mode trees) |
| `make -f flow/flow.mk crosstalk` | the crosstalk check on both routed levels |
| `make -f flow/flow.mk chip-reset-report` | each synchronized reset's pins, buffers passed, insertion, recovery and removal at both corners on the routed chip |
| `signoff run signoff/lrx_chip_extra.toml --only drc --out DIR` | the kit's extra DRC rules on the chip, which the normal chip configuration leaves out |
| `make handoff` | after `make signoff`: the hand-off views of the release layouts into `build/handoff/` (GDS, LEF, netlist, scan chains, the chip's spare cells with the state of each, and Liberty, SPEF and constraints of every mode at each corner, the chip's LEF being its die abstract and its Liberty a timing model of the die), then `make handoff-check`; `SPARE_JOINED=FILE` adds the cells that a fix gives to the spare sets, and `make handoff-spare-cells` writes the spare-cell file alone |
| `make handoff-check` | each level's GDS held to its abstract, each scan description's cells found in the netlist, the chip's spare cells found there in their state (left cells tied off, taken cells connected), and every other hand-off file read back in a plain timing session, each level, mode and corner in its own; fails on a missing file, an error, an unmatched name, a net without parasitics or an output whose net reaches no other pin, unless that output is a listed spare cell's (then counted apart and named in the summary) |
| `make handoff-check-cases` | after `make handoff` of release 2.0: the check on copies of the hand-off with each `tests/cases/spare_cells_*.txt` as the spare-cell file, each of which must fail with the problems it lists |
| `make -f flow/pictures.mk chip-pictures` | after `make signoff`: the labelled layout picture of the chip (`runs/lrx_chip_final.png`) and close views of one spare-cell set (`runs/lrx_chip_spare_close*.png`); `PICTURE_DEF` and `CLOSE_CELLS` name another layout and other cells (`CLOSE_CELLS='lrx_sram_trunk* lrx_sram_chain*' CLOSE_REACH=300 CLOSE_PNG=runs/lrx_chip_clock_close.png` for the SRAM clock feed) |
| `make -f flow/flow.mk own-checks` | the project's own checks on the final layouts: flat timing in every mode, outputs after reset, latency on the netlist, port clocks, clock trees, IR sum |
| `make -f flow/flow.mk data-slew SLEW_SPEF_LANE=F SLEW_SPEF_CHIP=F` | after `make signoff`: data nets over the constraints' max transition at both levels, on the SPEF files given (sign-off's slow corner) |
| `make -f flow/flow.mk tree-slew` | after `make signoff`: transition on every pin of the chip's scan enable and test-mode select trees at the slow corner on sign-off's parasitics, against the constraints' 0.75 ns |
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
| `tb/`, `tests/` | the chip testbench, unit benches, generated cases and the case generator |
| `model/` | the Python reference model and the two Murphi protocol models |
| `constraints/` | timing constraints by level and mode (`func`, `shift`, `capture`) |
| `flow/` | floorplan generator, power grid, scan, placement and checks |
| `tools/` | tool commands and versions |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface specification, design review table, verification plan, bond list, bus plan, results, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
