# Reset trees of the synchronized domain resets, built after global placement

# Synthesis buffers each reset for the kit's fanout limit of 8 without regard to placement, and the repair
# steps then thread those buffers into chains of up to 69 cells along the die, which cost the link reset
# most of its recovery margin. Each reset behind a synchronizer's test-mode select is therefore taken
# down to its sink pins and built again as a tree of clusters. The tree is kept from the repair steps,
# which would otherwise rebuild it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc reset_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sink pins behind the buffers of a net, and the buffers passed
proc reset_cone {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [reset_cone [[$inst findITerm X] getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $buffers
}

# Items are {pin x y group}; the split goes across the longer side, in proportion to the parts on each side
proc reset_split {items parts} {
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set low_parts [expr {$parts / 2}]
  set low_count [expr {int(round(double([llength $items]) * $low_parts / $parts))}]
  concat [reset_split [lrange $sorted 0 [expr {$low_count - 1}]] $low_parts] \
    [reset_split [lrange $sorted $low_count end] [expr {$parts - $low_parts}]]
}

# Width plus height of the box round a cluster
proc reset_span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The region whose area holds a point, since a cell outside a region's group is kept out of its area
proc reset_region_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return NULL
}

# One buffer that drives the pins of a cluster, at their middle, in their region when they share one and
# else in the region where it stands
proc reset_buffer {name master items} {
  set block [ord::get_db_block]
  set output [odb::dbNet_create $block ${name}_out]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm X] connect $output
  set groups [lsort -unique [lmap item $items { lindex $item 3 }]]
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item pin x y
    $pin connect $output
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
  if {$group eq "NULL"} { set group [reset_region_at $x $y] }
  if {$group ne "NULL"} { $group addInst $inst }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::reset_tree_cells $inst
  list [$inst findITerm A] $x $y $group
}

# The selects are listed first, since the rebuild destroys cells of the block
set selects {}
foreach inst [$block getInsts] {
  if {[string match *_reset_sync.u_select [$inst getName]]} { lappend selects $inst }
}
if {[llength $selects] == 0} { error "reset_tree: no reset synchronizer found" }

# Cell sizes
# Leaf buffers are buf_4, the level above buf_8, and every other cell buf_16. A level 2 cluster spread over
# more than 300 um takes a buf_16 too, because the router's estimate found that crosstalk could flip a
# buf_8 with 1.4 mm of wire, and a glitch on a reset clears registers.
set fanout 8
set short_span [expr {300 * $dbu}]
set trunk_step [expr {400 * $dbu}]
set ::reset_tree_cells {}
set root_nets {}
foreach select $selects {
  regexp {u_([a-z_]+)_reset_sync} [$select getName] -> domain
  set root_net [[$select findITerm X] getNet]
  lassign [reset_cone $root_net] sinks buffers

  # Sinks by region
  set regions [dict create]
  foreach pin $sinks {
    set inst [$pin getInst]
    lassign [reset_centre $inst] x y
    dict lappend regions [$inst getGroup] [list $pin $x $y [$inst getGroup]]
    $pin disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  # Leaf buffers, then levels of eight until one root is left
  set level 1
  set nodes {}
  dict for {group items} $regions {
    foreach cluster [reset_split $items [expr {([llength $items] + $fanout - 1) / $fanout}]] {
      lappend nodes [reset_buffer lrx_reset_${domain}_level1_[llength $nodes] sg13g2_buf_4 $cluster]
    }
  }
  set leaves [llength $nodes]
  while {[llength $nodes] > 1} {
    incr level
    set upper {}
    foreach cluster [reset_split $nodes [expr {([llength $nodes] + $fanout - 1) / $fanout}]] {
      set master [expr {$level == 2 && [reset_span $cluster] <= $short_span ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      lappend upper [reset_buffer lrx_reset_${domain}_level${level}_[llength $upper] $master $cluster]
    }
    set nodes $upper
  }

  # Trunk from the select to the root, a buffer every 400 um, the first beside the select
  lassign [lindex $nodes 0] root_pin root_x root_y
  lassign [reset_centre $select] start_x start_y
  set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
  set stages [expr {$length > $trunk_step / 2 ? int(ceil(double($length) / $trunk_step)) : 0}]
  set node [lindex $nodes 0]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set x [expr {int($start_x + ($root_x - $start_x) * $share)}]
    set y [expr {int($start_y + ($root_y - $start_y) * $share)}]
    set node [reset_buffer lrx_reset_${domain}_trunk$stage sg13g2_buf_16 [list [list [lindex $node 0] $x $y NULL]]]
  }
  [lindex $node 0] connect $root_net
  lappend root_nets $root_net
  puts "reset_tree: $domain reset, [llength $sinks] pins in [dict size $regions] regions, $leaves leaf buffers,\
    $level levels, $stages trunk buffers over [expr {$length / $dbu}] um, [llength $buffers] buffers removed"
}

# Drive strength
# A leaf cluster in the SRAM channels can span two channels, which a buf_4 drives with a slow edge. Each
# cell whose output edge is slower than 0.25 ns at placement takes the next drive strength, twice over.
estimate_parasitics -placement
set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach round {1 2} {
  foreach inst $::reset_tree_cells {
    set master [[$inst getMaster] getName]
    if {![dict exists $stronger $master]} continue
    if {[get_property [get_pins [$inst getName]/X] slew_max] <= 0.25} continue
    $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
    incr resized
  }
}
puts "reset_tree: $resized cells resized"

# Kept from the repair steps once wired
foreach inst $::reset_tree_cells {
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}
foreach net $root_nets {
  $net setDoNotTouch 1
}
global_connect
