# Timing view of a placed partition at one corner, and its abstract; one session a corner, so that no view
# takes another corner's delays

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# The SDC leaves out its drivers here, so the chip counts its own drivers once
set ::lrx_views 1
read_sdc $::env(LRX_SDC)

# A routed partition is timed through its tree on extracted wires, a placed one on estimates
if {$::env(LRX_RCX_RULES) ne ""} {
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LRX_RCX_RULES)
  set spef [file rootname $::env(LRX_VIEW_LIB)].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The view's arcs start at the partition's clock pins; the chip adds its own latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LRX_VIEW_NAME) $::env(LRX_VIEW_LIB)
write_abstract_lef -bloat_occupied_layers $::env(LRX_VIEW_LEF)
