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

# The nearest point to (x, y) that lies in the core and at least 20 um from every macro, searched along eight
# directions in steps of 10 um. A trunk's straight line crosses the lanes and the SRAMs, and a trunk cell
# placed on one of them was legalized up to 900 um away, which left its nets long.
proc tree_legal_point {x y} {
  set block [ord::get_db_block]
  set dbu [tree_dbu]
  if {![info exists ::tree_macro_boxes]} {
    set margin [expr {20 * $dbu}]
    set ::tree_macro_boxes {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::tree_macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set core [$block getCoreArea]
  set edge [expr {5 * $dbu}]
  for {set step 0} {$step <= 60} {incr step} {
    set reach [expr {$step * 10 * $dbu}]
    foreach {dx dy} {0 0 1 0 -1 0 0 1 0 -1 1 1 1 -1 -1 1 -1 -1} {
      set px [expr {int($x + $dx * $reach)}]
      set py [expr {int($y + $dy * $reach)}]
      if {$px < [$core xMin] + $edge || $px > [$core xMax] - $edge || $py < [$core yMin] + $edge || $py > [$core yMax] - $edge} continue
      set free 1
      foreach box $::tree_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} { set free 0; break }
      }
      if {$free} { return [list $px $py] }
      if {$step == 0} break
    }
  }
  list [expr {int($x)}] [expr {int($y)}]
}

# Trunk from a driver at (x, y) to the root, a buf_16 every 250 um (LRX_TRUNK_STEP_UM), the first beside
# the driver. Returns the node whose input the driver's net joins.
proc tree_trunk {prefix node start_x start_y} {
  set step_um 250
  if {[info exists ::env(LRX_TRUNK_STEP_UM)]} { set step_um $::env(LRX_TRUNK_STEP_UM) }
  set step [expr {$step_um * [tree_dbu]}]
  lassign $node pin root_x root_y
  set length [expr {abs($root_x - $start_x) + abs($root_y - $start_y)}]
  set stages [expr {$length > $step / 2 ? int(ceil(double($length) / $step)) : 0}]
  for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
    set share [expr {double($stage) / $stages}]
    lassign [tree_legal_point [expr {$start_x + ($root_x - $start_x) * $share}] \
      [expr {$start_y + ($root_y - $start_y) * $share}]] x y
    set node [tree_cell ${prefix}_trunk$stage sg13g2_buf_16 [list [list [lindex $node 0] $x $y NULL]]]
    lappend ::tree_wide_nets [[tree_output [[lindex $node 0] getInst]] getNet]
  }
  list $node $stages [expr {$length / [tree_dbu]}]
}

# Repeaters on long nets
# A tree net that runs a millimetre or more is held mostly by its wire, and the crosstalk ECO of release 1.2
# left exactly such nets over the bound. Every group of sinks more than 300 um from the driver, the farthest
# first with the sinks within 200 um of it, gets a buf_16 at its middle, reached from the driver through a
# buf_16 every 250 um.
proc tree_repeaters {net prefix} {
  set dbu [tree_dbu]
  set driver [$net getFirstDriverInst]
  if {$driver eq "NULL"} { return 0 }
  lassign [tree_centre $driver] driver_x driver_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [tree_centre [$iterm getInst]] x y
    lappend sinks [list $iterm $x $y [[$iterm getInst] getGroup] [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
  }
  set added 0
  while {1} {
    set sinks [lsort -integer -decreasing -index 4 $sinks]
    if {![llength $sinks] || [lindex $sinks 0 4] <= 300 * $dbu} break
    lassign [lindex $sinks 0] far_pin far_x far_y
    set group {}
    set rest {}
    foreach item $sinks {
      if {abs([lindex $item 1] - $far_x) + abs([lindex $item 2] - $far_y) <= 200 * $dbu} {
        lappend group [lrange $item 0 3]
        [lindex $item 0] disconnect
      } else {
        lappend rest $item
      }
    }
    set sinks $rest
    set name ${prefix}_repeater[llength $::tree_cells]
    set node [tree_cell $name sg13g2_buf_16 $group]
    lappend ::tree_wide_nets [[tree_output [[lindex $node 0] getInst]] getNet]
    lassign [tree_trunk $name $node $driver_x $driver_y] node stages
    [lindex $node 0] connect $net
    incr added [expr {$stages + 1}]
  }
  return $added
}

# Drive strength, wiring rule and protection of the trees' cells
# Any tree cell whose output edge is slower than 0.12 ns at placement takes the next drive strength, twice
# over, since a weak driver on a long leaf lets neighbours pull the net. The nets above the leaves get twice
# the width and three times the spacing of their layer, which the crosstalk ECO of release 1.2 found to
# hold such nets, and at the chip they keep to Metal4 and Metal5 like the clock trunks (LRX_TREE_LAYERS). A
# leaf net that spans more than 100 um takes the same rule, and one of 60 to 100 um three times the spacing
# alone. The cells and their nets are then kept from the repair steps, which would otherwise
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
  if {[info exists ::env(LRX_TREE_LAYERS)]} {
    source $::env(PNR_NET_LAYERS)
    pnr_net_layers $::env(LRX_TREE_LAYERS) [lmap name $wide { get_nets $name }]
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
