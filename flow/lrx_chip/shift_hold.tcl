# Hold repair in scan shift mode, after the clock tree
# The flow repairs hold under the functional constraints only. In shift mode the DAC, reference and SPI
# domains run on core_clk through their clock muxes, so their crossings into core_clk become hold paths
# between different branches of the tree, which the functional repair never sees.

read_db $::env(LRX_ODB)
define_corners slow fast
foreach lib $::env(LRX_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LRX_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(LRX_SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "shift_hold: worst hold before repair [format %.3f [sta::worst_slack -min]] ns"

repair_timing -hold -hold_margin $::env(LRX_HOLD_MARGIN) -verbose
detailed_placement
check_placement
estimate_parasitics -placement
puts "shift_hold: worst hold after repair [format %.3f [sta::worst_slack -min]] ns"
puts "shift_hold: worst setup after repair [format %.3f [sta::worst_slack -max]] ns"

write_db $::env(LRX_ODB)
