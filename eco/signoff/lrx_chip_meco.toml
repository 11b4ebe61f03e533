include = "signoff/lrx_chip_base.toml"
name = "lrx_chip-meco"

# Release 2.1: the sample format select (CONTROL bit 3) built into release 2.0's routed chip by a metal-only
# ECO on its spare cells (eco/metal_eco.tcl). The design is release 2.0's RTL and bench with the patches of
# eco/ applied to copies (make -f eco/meco.mk meco-sources); the reference netlist is that RTL synthesized as
# the chip was.
design = "build/meco_src/lrx_chip_meco.json"

[files]
synth = "build/lrx_chip_meco/synth/lrx_chip.v"
def = "build/lrx_chip_meco/final.def"
gds = "build/lrx_chip_meco/final.gds"

# The lane partition: release 2.0's, from its routed database
[[macro]]
name = "lrx_lane"
lef = "build/lrx_lane/views/lrx_lane.lef"
lib = { slow = "build/lrx_lane/views/lrx_lane_slow.lib", typical = "build/lrx_lane/views/lrx_lane_typ.lib", fast = "build/lrx_lane/views/lrx_lane_fast.lib" }
gds = "build/lrx_lane/final.gds"

# The kit's extra rules are left out above 10,000 cells, as at a release, and run on their own
# (signoff/lrx_chip_meco_extra.toml)
[decks]
extra_rules = false

# Start: release 2.0's routed chip. Only the metal layers and vias may change: every cell stays in its place
# with its size and its fill, and pins, pin order and outline stay. The netlist, logic and clock tree are left
# out, since the function changes (new connections to spare cells, a flop's data input, and four spare flops
# that join the core, SPI and dac_clk trees).
[frozen]
start = "build/lrx_chip/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only ECO on release 2.0: the sample format select is wired from spare cells already placed, and no cell is added, moved, resized or removed"

# The sample format select, from CONTROL bit 3 on core_clk into the converter domain
[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_registers.control"]
reason = "CONTROL bit 3 (offset_binary) is quasi-static and crosses into dac_clk through a two-flop synchronizer cleared by rst_n alone; the bench checks that each sample leaves whole in one format"
