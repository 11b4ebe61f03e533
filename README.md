# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz, the design is about 30,000 cells with
eight 256x32 SRAMs in a 70-pad ring, and each lane is a hardened partition placed four times.

![Chip after routing](runs/lrx_chip_final.png)

## Targets and results

Figures come from the whole sign-off runs of both levels (runs 13 and 15 in `runs/`, commit c51b6f0) unless
the row names another run. The chip is not signed off: two sign-off items stand in `signoff/pending`.

| target | specification | measured | run |
|---|---|---|---|
| Core clock at the slow corner | 7.5 ns, setup slack at least 0 with 0.25 ns uncertainty and 5% OCV | chip +0.596 ns, lane +1.972 ns | 15, 13 |
| Hold, every corner | at least 0 (0.05 ns uncertainty) | chip +0.083 ns (func, fast), +0.001 ns (shift, slow); lane +0.093 ns | 15, 13 |
| Throughput | at least 90 MSPS with back-to-back 256-byte payloads | 90.01 MSPS (`test=workload`) | 15 |
| Data latency | at most 12 core cycles | 9 cycles on the RTL and on the chip's final netlist | 15, own checks |
| Lane input window | data 1.0 to 4.0 ns after each lane clock edge | met (sign-off slack, pin-timed, both edges) | 15 |
| DAC port | 5.0 ns / 1.0 ns to the forwarded clock, 10 pF | setup +1.35 ns at the slow corner | 15 |
| Static IR drop | 3% per rail, 2% chip and 1% lane | chip 0.129% + lane 0.018% on VDD | 15, 13 |
| Size | about 30,000 cells, deskew depth 16 to 64 | 24,815 at synthesis with clock gates, at depth 64 | 17 |
| Die and utilization | height set by the west pad column, 50% at start | 1,710 x 2,920 um die, 1,009 x 2,215 um core, 58% routed | 12 |
| Layers | signals on Metal1 to Metal5 | no signal wire above Metal5; ports on TopMetal2 bond pads (pending) | 15 |
| DRC and LVS | clean | LVS clean; DRC: global GatPoly density 12.74% against 15% (pending) | 15 |
| Lane partition | signed off | SIGNOFF PASS | 13, 15 |
| Chip | signed off | SIGNOFF OPEN: 29 checks pass, routing's top layer and the GatPoly density are pending | 15 |

RTL freeze: the RTL is frozen at commit fd6998f, its last change. After it, an RTL change needs a reason from a report, a
review finding or a failing test.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design, bench, mutants and coverage at both levels, the unit benches, both levels through global placement with the placed and floorplan checks, the equivalence check, early sign-off of both levels, and the bond list check |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |
| `make signoff` | both levels from a clean checkout to GDS, both whole sign-offs and the project's own checks |
| `make handoff` | after `make signoff`: the hand-off views of both levels into `build/handoff/` (GDS, LEF, netlist, and Liberty, SPEF and constraints of every mode at each corner, the chip's LEF being its die abstract and its Liberty a timing model of the die), then `make handoff-check` |
| `make handoff-check` | each level's GDS held to its abstract, and every other hand-off file read back in a plain timing session, each level, mode and corner in its own; fails on a missing file, an error, an unmatched name or a net without parasitics |
| `make -f flow/flow.mk own-checks` | the project's own checks on the final layouts: flat timing in every mode, outputs after reset, latency on the netlist, port clocks, IR sum |
| `make -f flow/flow.mk bus-plan` | the bus plan's table from the routed chip |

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
