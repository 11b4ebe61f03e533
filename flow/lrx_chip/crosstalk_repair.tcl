# Crosstalk repair on the routed chip: each net that the crosstalk check lists over its target bound takes
# twice the width and five times the spacing of its layer and is routed again

read_db $::env(LRX_ODB)
set block [ord::get_db_block]

if {[$block findNonDefaultRule lrx_wide_far] eq "NULL"} {
  create_ndr -name lrx_wide_far -width *2 -spacing *5
}
set rule [$block findNonDefaultRule lrx_wide_far]

set targets [open $::env(LRX_TARGETS)]
set names [lmap line [split [read $targets] "\n"] { expr {[string trim $line] eq "" ? [continue] : [lindex [split $line "\t"] 0]} }]
close $targets
if {![llength $names]} { error "crosstalk_repair: no target net in $::env(LRX_TARGETS)" }

set_routing_layers -signal $::env(LRX_REPAIR_LAYERS)
global_route -start_incremental
set ruled 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "crosstalk_repair: no net $name in the database" }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getNonDefaultRule] ne $rule} {
    $net setNonDefaultRule $rule
    incr ruled
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  $net setDoNotTouch $held
}
global_route -end_incremental -allow_congestion
lassign [split $::env(LRX_REPAIR_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top

set open 0
foreach name $names {
  if {[[$block findNet $name] getWire] eq "NULL"} { incr open }
}
if {$open} { error "crosstalk_repair: $open target nets have no wire after routing" }
puts "crosstalk_repair: [llength $names] nets routed again, $ruled of them newly on the wide rule at five times the spacing"

write_db $::env(LRX_OUT_ODB)
