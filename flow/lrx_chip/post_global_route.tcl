# After global routing: drivers of long nets under the crosstalk check grown, then the global router's
# parasitics in a SPEF of each corner, for the stage's timing report

# The timing repair after global routing puts buffers of its own on clear nets (a buf_1 on a 92 um clear
# net took 0.34 of the supply), so every net of the crosstalk check's classes takes the size rule of the
# trees here
source [file join [file dirname [info script]] long_drivers.tcl]
source [file join [file dirname [info script]] .. net_classes.tcl]
net_classes
set block [ord::get_db_block]
global_route -start_incremental
set grown [grow_long_drivers [lmap name [dict keys $::classes] { $block findNet $name }]]
set held_classes [lmap name [dict keys $::classes] { expr {[dict exists $::classes $name clock] ? [continue] : [$block findNet $name]} }]
set split [split_long_nets $held_classes $::env(LRX_SPLIT_SPAN_UM)]
detailed_placement
global_route -end_incremental
puts "post_global_route: $grown drivers of long clock, clear, scan enable and test-mode nets grown, $split long nets split"

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
