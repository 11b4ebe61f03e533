# After global routing: the crosstalk check's long nets spaced, their drivers grown and the longest split,
# then the global router's parasitics in a SPEF of each corner, for the stage's timing report

# The timing repair after global routing puts buffers of its own on clear nets (a buf_1 on a 92 um clear
# net took 0.34 of the supply), so every net of the crosstalk check's classes takes the size rule of the
# trees here
source [file join [file dirname [info script]] long_drivers.tcl]
source [file join [file dirname [info script]] crosstalk_spacing.tcl]
source [file join [file dirname [info script]] .. net_classes.tcl]
net_classes
set block [ord::get_db_block]
set lengths [guide_lengths $::env(RESULTS_DIR)/route.guide]
global_route -start_incremental

# Slew again, on the global router's parasitics, against half the limit. On long nets the routed slew came
# out about twice the estimate here (run 62: 0.39 ns estimated and 0.82 ns routed on an 805 um net that the
# timing repair had just made), which the flow's 25% margin does not cover.
repair_design -slew_margin 50

# Nets of the crosstalk check's classes whose global route runs over 150 um take the wide rule at five times
# the spacing before detailed routing, as the crosstalk repair stage gives it, and the incremental route
# below takes them up with it. The post-tree step gives the rule by span, 150 um as here.
# Note that the router drops the rule from nets where it meets congestion, with a warning. In run 52 it had
# dropped it from five of the nine nets that the repair stage then routed again, the worst victim among
# them, so the repair stage stays behind detailed routing.
set spaced [space_long_routes [lmap name [dict keys $::classes] { $block findNet $name }] $lengths 150]
set grown [grow_long_drivers [lmap name [dict keys $::classes] { $block findNet $name }]]
set held_classes [lmap name [dict keys $::classes] { expr {[dict exists $::classes $name clock] ? [continue] : [$block findNet $name]} }]
set split [split_long_nets $held_classes $::env(LRX_SPLIT_SPAN_UM)]
detailed_placement
global_route -end_incremental
puts "post_global_route: $grown drivers of long clock, clear, scan enable and test-mode nets grown, $split long nets split"
puts "post_global_route: [llength $spaced] nets routed over 150 um newly on the wide rule at five times the spacing"

estimate_parasitics -global_routing -spef_file $::env(RESULTS_DIR)/5_1_grt.spef
