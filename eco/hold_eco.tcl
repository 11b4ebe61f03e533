# Hold repair after the crosstalk rounds, at the fast corner in one mode
# The rounds size some clock buffers and widen clock wires, which moves a few capture clocks later than
# their launch clocks. Paths under the margin get delay cells, so that hold comes back to release 1.1's.

read_db $::env(LRX_START)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Paths from the ports are left alone. The flow's extraction puts about 1.8 pF on a pad's net where
# sign-off's gives 0.23 pF, so it shows hold misses on the lane data inputs that sign-off does not, and
# their delay cells would cost shift-mode setup.
set_false_path -hold -from [all_inputs]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(LRX_REPORT_DIR)/hold.spef
read_spef $::env(LRX_REPORT_DIR)/hold.spef
report_worst_slack -min -digits 3

set block [ord::get_db_block]
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

foreach {layer adjustment} $::env(LRX_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(LRX_LAYERS)
global_route -start_incremental

repair_timing -hold -hold_margin $::env(LRX_HOLD_MARGIN)

# Only the new cells move
set held {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed_nets [$net getName] 1 }
    }
    continue
  }
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: hold repair added $added cells,\
  [dict size $changed_nets] nets to route again"
global_route -end_incremental
lassign [split $::env(LRX_LAYERS) -] bottom top
detailed_route -output_drc $::env(LRX_REPORT_DIR)/hold_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(LRX_REPORT_DIR)/hold.spef
read_spef $::env(LRX_REPORT_DIR)/hold.spef
report_worst_slack -min -digits 3
write_db $::env(LRX_ECO_ODB)
