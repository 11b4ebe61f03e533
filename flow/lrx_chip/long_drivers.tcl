# Sizes of the drivers of long clock, clear, scan enable and test-mode nets

# Span of a net's pins, width plus height, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A weak driver on a long net lets neighbours pull it. A buffer or inverter that drives a net of more than
# 60 um grows to size 4, over 150 um to size 8 and over 300 um to size 16. A buffer between a clock gate and
# its registers is sized by gated_leaves.tcl up to 150 um, since it switches only while its gate is open.
# The first routed build with the tree builder's own sizes left seven clock nets, driven by sizes 1 to 8,
# over the crosstalk bound, up to 0.41 of the supply, and an inv_8 left a 382 um ref_clk net at 0.345 once
# the coarse gates were in. Release 2.0 grew every clock buffer and inverter to size 4 or more and those
# over 150 um to size 16, which took a fifth of the tree's power at the typical corner.
proc grow_long_drivers {nets} {
  set grown 0
  foreach net $nets {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_([0-9]+)$} [[$driver getMaster] getName] -> kind size]} continue
    # The forwarded clocks' cells are kept as they stand
    if {[$driver isDoNotTouch] && ![string match lrx_* [$driver getName]]} continue
    set span [net_span $net]
    set source [[[lindex [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] getNet] getFirstDriverInst]
    set gated [expr {$source ne "NULL" && [[$source getMaster] getName] eq $::env(LRX_CLOCK_GATE_CELL)}]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && (![$master isSequential] || [$master getName] eq $::env(LRX_CLOCK_GATE_CELL))} { set gated 0 }
    }
    set least [expr {$span > 300 ? 16 : ($span > 150 ? 8 : ($span > 60 && !$gated ? 4 : 0))}]
    if {$size >= $least} continue
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_$least]
    $driver setDoNotTouch $held
    incr grown
  }
  return $grown
}


# Long nets split where their driver is already the largest
# A routed trunk net can still run long once placement has moved its ends, and a 309 um reset trunk whose
# route doubled back over twice its span took 0.323 of the supply behind a buf_16. Such a two-pin net of the
# clear, scan enable or test-mode classes, over LRX_SPLIT_SPAN_UM, gets a buf_16 halfway along, and its sink
# hangs on the new net under the same wiring rule. A net of several sinks is left as the tree built it, since
# its far sinks spread as far from a midpoint as from the driver, and clock nets are left to the tree, whose
# insertion a new stage would move.
proc split_long_nets {nets limit_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set split 0
  foreach net $nets {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_16$} [[$driver getMaster] getName]]} continue
    if {[net_span $net] <= $limit_um} continue
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    }
    if {[llength $sinks] != 1} continue
    set reach [tcl::mathfunc::max {*}[lmap sink $sinks { lindex $sink 3 }]]
    set far [lmap sink $sinks { expr {[lindex $sink 3] > $reach / 2 ? $sink : [continue]} }]
    set far_x [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 1 }]] / [llength $far]}]
    set far_y [expr {[tcl::mathop::+ {*}[lmap sink $far { lindex $sink 2 }]] / [llength $far]}]
    set x [expr {($driver_x + $far_x) / 2}]
    set y [expr {($driver_y + $far_y) / 2}]

    set name "[$driver getName]_split"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    $output setSigType [$net getSigType]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $output setNonDefaultRule $rule }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach sink $far {
      set iterm [lindex $sink 0]
      set inst [$iterm getInst]
      set inst_held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $output
      $inst setDoNotTouch $inst_held
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $net setDoNotTouch $held
    $output setDoNotTouch $held
    $buffer setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch [$driver isDoNotTouch]
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      foreach boundary [$region getBoundaries] {
        if {$x >= [$boundary xMin] && $x <= [$boundary xMax] && $y >= [$boundary yMin] && $y <= [$boundary yMax]} {
          $group addInst $buffer
          break
        }
      }
      if {[$buffer getGroup] ne "NULL"} break
    }
    puts "split_long_nets: [$net getName], [format %.0f [net_span $output]] um of [llength $far] far sinks moved behind $name"
    incr split
  }
  return $split
}
