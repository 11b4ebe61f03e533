# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz. The design has about 24,900 cells at
synthesis (19,751 at the top and four lanes of 1,283) with eight 256x32 SRAMs in a 70-pad ring, and each
lane is a hardened partition placed four times. The plan's size of about 30,000 cells assumed no clock
gates and is corrected to the measured one at the largest deskew depth, 64 (specification, "Size estimate
and deskew depth").

![Chip after routing, release 1.0](runs/lrx_chip_final.png)

## Targets and results

Every figure comes from run 22, one `make signoff` on a clean checkout of commit 6b40349 with an empty
build folder, unless the row names another run. Both levels give SIGNOFF PASS there, and the project's own
checks pass. The release runs of sign-off (`--release`) on the same build gave SIGNOFF PASS at both levels,
and `make handoff` built and read back every hand-off view. Release 1.0 is commit 6b40349, described in
[doc/release_notes.rst](doc/release_notes.rst).

| target | specification | measured | run |
|---|---|---|---|
| Core clock | 7.5 ns, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV | chip +0.802 ns slow, +0.800 ns fast; lane +1.977 ns slow | 22 |
| Hold, every corner | at least 0 (0.05 ns uncertainty) | chip +0.123 ns (func, fast), +0.108 ns (shift, fast); lane +0.086 ns | 22 |
| Throughput | at least 90 MSPS with back-to-back 256-byte payloads | 90.01 MSPS (`test=workload`) | 22 |
| Data latency | at most 12 core cycles | 9 cycles on the RTL, and 9 on the chip's final netlist for the shortest and longest packet and the bank-conflict candidates | 22 |
| Lane input window | data 1.0 to 4.0 ns after each lane clock edge | met (sign-off, pin-timed, both edges) | 22 |
| DAC port | 5.0 ns / 1.0 ns to the forwarded clock, 10 pF | met at both corners (sign-off slack and port skew) | 22 |
| Static IR drop | 3% per rail, 2% chip and 1% lane | VDD chip 0.119% + lane 0.020% = 0.138%; VSS 0.119% | 22 |
| Size | about 30,000 cells planned, deskew depth 16 to 64 | 24,883 at synthesis at depth 64, so the planned size is corrected to the measured one | 22 |
| Die | height from the west pad column, width for 50% at synthesis, at most 5,000,000 um2 | 1,710 x 2,920 um = 4,993,200 um2, core 1,009 x 2,215 um | 22 |
| Utilization | 50% at synthesis | 50% at synthesis by construction; routed 61.8% chip, 57.8% lane (`flow/utilization.py`) | 22 |
| Signal layers | Metal1 to Metal5 | chip: no signal wire above Metal5, ports on the TopMetal2 bond pads (`flow/check_signal_layers.py`); lane: routed on Metal2 to Metal4, held to its top layer of Metal5 by its sign-off | 22 |
| Global routing | no overflow | none after the router's repairs | 20, 22 |
| DRC and LVS | clean, density rules included | clean at both levels; global GatPoly density 16.2% by the fill script (was 12.74%, run 21) | 22 |
| Power | sustained workload | 90.7 mW, of which 61.5 mW in the pads | 22 |
| Lane partition | signed off | SIGNOFF PASS | 22 |
| Chip | signed off | SIGNOFF PASS | 22 |

The signal layer rule is checked at each level where it can hold. At the lane, sign-off's routing check
holds the top layer to the lane's limit. At the chip, the signal ports are the bond pads, which lie on
TopMetal2 with the pad ring, so the rule is held by the router's layer range (Metal2 to Metal5, checked
on the placed chip by `flow/check_floorplan.py`) and by `flow/check_signal_layers.py`, which runs on the
placed DEF in CI and on the routed DEF in `make signoff`.

What stays open is listed in the release notes: the core clock's skew is 1.56 ns at the slow corner
against the plan's 0.6 ns, set by a few gated branches in the playout gap; four chip mutants and three
lane mutants survive with reasons in the verification plan, and one chip mutant (a test-mode reset
select) has no test.

RTL freeze: the RTL was frozen at commit fd6998f. After it, one change went in with its reason: the reset
synchronizer's test-mode select became a kit mux cell (commit 54003b2), so that the crossing check sees
every core-domain reset behind its synchronizer.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design, bench, mutants and coverage at both levels, the unit benches, both levels through global placement with the placed and floorplan checks, the equivalence check, early sign-off of both levels, the chip's signal layers on the placed DEF, and the bond list against the floorplan |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-offs and the project's own checks (flat timing in every mode, outputs after reset, latency on the final netlist, port clocks, clock trees, IR sum, scan shift through every chain, bond list against the layout, signal layers, utilization) |
| `make handoff` | after `make signoff`: the hand-off views of both levels into `build/handoff/` (GDS, LEF, netlist, and Liberty, SPEF and constraints of every mode at each corner, the chip's LEF being its die abstract and its Liberty a timing model of the die), then `make handoff-check` |
| `make handoff-check` | each level's GDS held to its abstract, and every other hand-off file read back in a plain timing session, each level, mode and corner in its own; fails on a missing file, an error, an unmatched name or a net without parasitics |
| `make -f flow/flow.mk own-checks` | the project's own checks on the final layouts: flat timing in every mode, outputs after reset, latency on the netlist, port clocks, clock trees, IR sum |
| `make -f flow/flow.mk bus-plan SIGNOFF_RUN=N` | the bus plan's tables from the routed chip and sign-off's parasitics |
| `make -f flow/flow.mk results SIGNOFF_RUN=N` | the results tables for integration from both levels' sign-off reports and the own checks |

Results go to `build/`, which may be a link to a larger disk. A stage is redone only when the content of its
inputs changes.

The project needs these tools on the path: `signoff` (the project's sign-off, configured in `signoff/`),
Verilator, Yosys, OpenROAD with OpenROAD-flow-scripts at `$FLOW_HOME`, KLayout, and the IHP SG13G2 kit at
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
