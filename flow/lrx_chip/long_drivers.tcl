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

