# Buffer trees of the reset, scan enable and test-mode nets: clusters, cells and wiring

if {![info exists ::tree_cells]} {
  set ::tree_cells {}
  set ::tree_wide_nets {}
}

proc tree_dbu {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

proc tree_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "tree: [$inst getName] has no output"
}

# Items are {pin x y group}; the split goes across the longer side, in proportion to the parts on each side
proc tree_split {items parts} {
  if {$parts <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 1 : 2}] $items]
  set low_parts [expr {$parts / 2}]
  set low_count [expr {int(round(double([llength $items]) * $low_parts / $parts))}]
  concat [tree_split [lrange $sorted 0 [expr {$low_count - 1}]] $low_parts] \
    [tree_split [lrange $sorted $low_count end] [expr {$parts - $low_parts}]]
}

# Clusters of at most size items, each split further while its box is wider than max_span um
proc tree_clusters {items size max_span} {
  set limit [expr {$max_span * [tree_dbu]}]
  set clusters {}
  foreach cluster [tree_split $items [expr {([llength $items] + $size - 1) / $size}]] {
    if {[llength $cluster] > 1 && [tree_span $cluster] > $limit} {
      foreach half [tree_split $cluster 2] {
        lappend clusters {*}[tree_clusters $half $size $max_span]
      }
    } else {
      lappend clusters $cluster
    }
  }
  return $clusters
}

# Width plus height of the box round some items
proc tree_span {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The region whose area holds a point, since a cell outside a region's group is kept out of its area
proc tree_region_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return NULL
}

# One cell that drives the pins of a cluster, at their middle, in their region when they share one and
# else in the region where it stands. An item without a pin ("-") only places the cell. Returns the node
# {input x y group}.
proc tree_cell {name master items} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [tree_output $inst] connect $output
  set groups [lsort -unique [lmap item $items { lindex $item 3 }]]
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item pin x y
    if {$pin ne "-"} { $pin connect $output }
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "NULL"}]
  if {$group eq "NULL"} { set group [tree_region_at $x $y] }
  if {$group ne "NULL"} { $group addInst $inst }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  list [$inst findITerm A] $x $y $group
}

# A leaf's cell: size 4, or size 8 for a cluster that spans more than 60 um, whose longer wire a weak driver
# holds badly
proc tree_leaf {name kind cluster} {
  set size [expr {[tree_span $cluster] > 60 * [tree_dbu] ? 8 : 4}]
  tree_cell $name sg13g2_${kind}_$size $cluster
}

# Levels of eight above the leaves until one root is left. A second-level cluster spread over more than
# 300 um takes a buf_16, as do the levels above.
proc tree_levels {prefix nodes} {
  set short_span [expr {300 * [tree_dbu]}]
  set level 1
  while {[llength $nodes] > 1} {
    incr level
    set upper {}
    foreach cluster [tree_split $nodes [expr {([llength $nodes] + 7) / 8}]] {
      set master [expr {$level == 2 && [tree_span $cluster] <= $short_span ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
      set node [tree_cell ${prefix}_level${level}_[llength $upper] $master $cluster]
      lappend ::tree_wide_nets [[tree_output [[lindex $node 0] getInst]] getNet]
      lappend upper $node
    }
    set nodes $upper
  }
  list [lindex $nodes 0] $level
}

# Trunk from a driver at (x, y) to the root, a buf_16 every 300 um, the first beside the driver. Returns the
# node whose input the driver's net joins.
proc tree_trunk {prefix node start_x start_y} {
  set step [expr {300 * [tree_dbu]}]
  lassign $node pin root_x root_y
  set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
  set stages [expr {$length > $step / 2 ? int(ceil(double($length) / $step)) : 0}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    set x [expr {int($start_x + ($root_x - $start_x) * $share)}]
    set y [expr {int($start_y + ($root_y - $start_y) * $share)}]
    set node [tree_cell ${prefix}_trunk$stage sg13g2_buf_16 [list [list [lindex $node 0] $x $y NULL]]]
    lappend ::tree_wide_nets [[tree_output [[lindex $node 0] getInst]] getNet]
  }
  list $node $stages [expr {$length / [tree_dbu]}]
}

# Repeaters on long nets
# A tree net of 1 mm or more runs mostly through wire, which holds it weakly against its neighbours, and
# the crosstalk ECO of release 1.2 left exactly such nets over the bound. Each half of the sinks of a net
# that spans 500 um or more and lies more than 250 um from the driver gets a buf_16 halfway to it, and the
# new nets are looked at again.
proc tree_repeaters {net prefix {depth 0}} {
  set dbu [tree_dbu]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL" || $depth > 2} { return 0 }
  lassign [tree_centre $driver] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [tree_centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y [[$iterm getInst] getGroup]]
  }
  if {[llength $sinks] == 0} { return 0 }
  set points [concat $sinks [list [list - $driver_x $driver_y -]]]
  if {[tree_span $points] < 500 * $dbu} { return 0 }
  set added 0
  set halves [expr {[llength $sinks] > 1 ? [tree_split $sinks 2] : [list $sinks]}]
  foreach half $halves {
    set xs [lmap item $half { lindex $item 1 }]
    set ys [lmap item $half { lindex $item 2 }]
    set centre_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set centre_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= 250 * $dbu} continue
    foreach item $half { [lindex $item 0] disconnect }
    set x [expr {($driver_x + $centre_x) / 2}]
    set y [expr {($driver_y + $centre_y) / 2}]
    set name ${prefix}_repeater[llength $::tree_cells]
    set node [tree_cell $name sg13g2_buf_16 [list [list - $x $y NULL]]]
    set repeater [[lindex $node 0] getInst]
    set output [[tree_output $repeater] getNet]
    foreach item $half { [lindex $item 0] connect $output }
    [lindex $node 0] connect $net
    lappend ::tree_wide_nets $output
    incr added
    incr added [tree_repeaters $output $prefix [expr {$depth + 1}]]
  }
  return $added
}

# Drive strength, wiring rule and protection of the trees' cells
# Any tree cell whose output edge is slower than 0.12 ns at placement takes the next drive strength, twice
# over, since a weak driver on a long leaf lets neighbours pull the net. The nets above the leaves get twice
# the width and three times the spacing of their layer, which the crosstalk ECO of release 1.2 found to
# hold such nets. A leaf net that spans more than 100 um takes the same rule, and one of 60 to 100 um three
# times the spacing alone. The cells and their nets are then kept from the repair steps, which would otherwise
# thread them into chains of small buffers.
proc tree_finish {} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set stronger {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_8 sg13g2_inv_16}
  set resized 0
  foreach round {1 2} {
    foreach inst $::tree_cells {
      set master [[$inst getMaster] getName]
      if {![dict exists $stronger $master]} continue
      if {[get_property [get_pins [$inst getName]/[[[tree_output $inst] getMTerm] getName]] slew_max] <= 0.12} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $stronger $master]]
      incr resized
    }
  }
  if {[$block findNonDefaultRule lrx_wide] eq "NULL"} {
    create_ndr -name lrx_wide -width *2 -spacing *3
  }
  if {[$block findNonDefaultRule lrx_spaced3] eq "NULL"} {
    create_ndr -name lrx_spaced3 -spacing *3
  }
  set wide [lsort -unique [lmap net $::tree_wide_nets { $net getName }]]
  foreach name $wide {
    assign_ndr -ndr lrx_wide -net $name
  }
  set spaced 0
  foreach inst $::tree_cells {
    set net [[tree_output $inst] getNet]
    if {[$net getName] in $wide} continue
    set points {}
    foreach iterm [$net getITerms] {
      lassign [tree_centre [$iterm getInst]] x y
      lappend points [list - $x $y -]
    }
    set span [tree_span $points]
    if {$span <= 60 * [tree_dbu]} continue
    assign_ndr -ndr [expr {$span > 100 * [tree_dbu] ? "lrx_wide" : "lrx_spaced3"}] -net [$net getName]
    incr spaced
  }
  foreach inst $::tree_cells {
    $inst setDoNotTouch 1
    [[tree_output $inst] getNet] setDoNotTouch 1
  }
  foreach net $::tree_wide_nets {
    $net setDoNotTouch 1
  }
  global_connect
  puts "tree: [llength $::tree_cells] cells, $resized resized, [llength $wide] nets with the wide rule,\
    $spaced leaf nets with a rule"
}
