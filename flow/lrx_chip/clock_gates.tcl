# Clock gates split by the spread of their registers, before the scan enable tree takes their test enables

set block [ord::get_db_block]

# Clock gates at their registers
# Placement leaves a gate where its enable logic pulls it, on average 55 um and at worst 745 um from the
# registers that it clocks, and spreads the registers of one gate over up to 900 um. Every gate therefore
# goes to the middle of its registers. A gate of four registers or more whose registers span more than
# LRX_CLOCK_GATE_SPLIT_UM (width plus height) is copied first, each copy taking the registers on one side
# of their median, and the copies share the clock, enable and test enable of their original, and its
# region. A copy takes the clock in every cycle, while a buffer behind one gate (gated_leaves.tcl)
# switches only while the gate is open, so only the few widest gates are split.
# A gate that clocks other gates (a coarse gate) is a node of the tree and is neither copied nor moved.
set dbu [$block getDbUnitsPerMicron]
if {![info exists ::lrx_gate_copies]} { set ::lrx_gate_copies 1 }
set gate_span [expr {$::env(LRX_CLOCK_GATE_SPLIT_UM) * $dbu}]
set work {}
proc drives_gates {inst} {
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::env(LRX_CLOCK_GATE_CELL)} { return 1 }
  }
  return 0
}

set coarse 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LRX_CLOCK_GATE_CELL)} continue
  if {[drives_gates $inst]} {
    incr coarse
    continue
  }
  lappend work $inst
}
set copies 0
while {$::lrx_gate_copies && [llength $work]} {
  set inst [lindex $work end]
  set work [lrange $work 0 end-1]
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 4} continue
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span_x + $span_y <= $gate_span} continue
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  incr copies
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$copies"]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set copy_output [odb::dbNet_create $block "[$output getName]_copy$copies"]
  [$copy findITerm GCLK] connect $copy_output
  foreach sink [lrange $sorted $half end] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_output
  }
  set group [$inst getGroup]
  if {$group ne "NULL"} { $group addInst $copy }
  lassign [$inst getLocation] x y
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  lappend work $inst $copy
}
if {$::lrx_gate_copies} {
  puts "clock_gates: $copies clock gate copies for registers spread over more than [expr {$gate_span / $dbu}] um"
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LRX_CLOCK_GATE_CELL) || [drives_gates $inst]} continue
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set box [[$iterm getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr sinks
  }
  if {$sinks == 0} continue
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  place_inst -name [$inst getName] -location [list [expr {($sum_x / $sinks - $width / 2) / double($dbu)}] \
    [expr {($sum_y / $sinks - $height / 2) / double($dbu)}]]
  incr moved
}
if {$moved == 0} { error "clock_gates: no clock gate found" }
puts "clock_gates: $moved clock gates moved to their registers, $coarse clocking other gates left in place"
