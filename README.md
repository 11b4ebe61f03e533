# Electrum-LRX

Electrum-LRX is a standalone receiver chip on IHP SG13G2. A baseband DSP sends sample packets over a
four-lane Serial RapidIO-style link (500 Mbaud a lane), and the chip plays the samples into one 16-bit DAC
at up to 90 MSPS. Every packet is answered on a one-lane return link with accepted, retry or not-accepted,
so the DSP replays from its own buffer. The core runs at 133 MHz, the design is about 30,000 cells with
eight 256x32 SRAMs in a 70-pad ring, and each lane is a hardened partition placed four times.

![Chip after placement](runs/lrx_chip_place.png)

## Targets and results

@RESULTS@

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the landing checks (the test command): sign-off's lock, design, bench and mutants at both levels, the unit benches, both levels through global placement with their checks, the equivalence check, early sign-off of both levels, and the floorplan check |
| `make bench` | the chip testbench, every run, on the RTL |
| `make unit` | the unit benches of the RTL units |
| `make model` | the two protocol models (outside CI, about two minutes) |
| `make -f flow/flow.mk flow-place` | both levels through detailed placement |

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
| `doc/` | specification, interface specification, design review table, verification plan |
| `runs/` | the table of runs and a record of each run that decided something |
