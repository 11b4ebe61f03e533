# Clock tree, before building: the SRAM clock pins leave the core_clk tree, clock gates go to their registers,
# the regions open to the tree

# The SRAMs need up to 0.91 ns of hold at the slow corner. Their clock pins are taken off the tree here
# and fed after it from near its root (post_cts.tcl), so that they are clocked ahead of the bank registers.
set block [ord::get_db_block]
set sram_clock [odb::dbNet_create $block lrx_sram_clock]
set ::lrx_sram_root ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
  set pin [$inst findITerm A_CLK]
  set ::lrx_sram_root [[$pin getNet] getName]
  $pin disconnect
  $pin connect $sram_clock
}
if {$::lrx_sram_root eq ""} { error "pre_cts: no SRAM clock pin found" }
puts "pre_cts: SRAM clock pins taken off $::lrx_sram_root"

# Clock gates at their registers
# Placement leaves a gate where its enable logic pulls it, on average 55 um and at worst 745 um from the
# registers that it clocks, and spreads the registers of one gate over up to 300 um of the deskew strip.
# The gate cell is weak, so the tree builder then buffers every gate, and a spread gate becomes the
# slowest branch of the tree. A gate of four registers or more whose registers span more than 60 um (width
# plus height) is therefore copied, each copy taking the registers on one side of their median, and every
# gate then goes to the middle of its registers. The copies share the clock, enable and test enable of
# their original, and its region.
set dbu [$block getDbUnitsPerMicron]
set gate_span [expr {60 * $dbu}]
set work {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(LRX_CLOCK_GATE_CELL)} { lappend work $inst }
}
set copies 0
while {[llength $work]} {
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
puts "pre_cts: $copies clock gate copies for registers spread over more than [expr {$gate_span / $dbu}] um"

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LRX_CLOCK_GATE_CELL)} continue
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
if {$moved == 0} { error "pre_cts: no clock gate found" }
puts "pre_cts: $moved clock gates moved to their registers"
detailed_placement

# Regions open to the tree
# A region keeps the cells of every other unit out, and the tree builder counts its own cells among those.
# It then drove each region's registers from outside, up to 200 um away in the playout gap, and balanced the
# rest of the tree against those long wires. The regions are therefore only guides, and their groups empty,
# while the tree is built and placed, and post_cts.tcl fills them again, with each tree cell that stands in
# a region.
set ::lrx_members {}
foreach group [$block getGroups] {
  [$group getRegion] setRegionType SUGGESTED
  foreach inst [$group getInsts] {
    $group removeInst $inst
    dict lappend ::lrx_members [$group getName] [$inst getName]
  }
}
puts "pre_cts: [dict size $::lrx_members] regions opened to the tree"

# Skew bound of the tree builder
source $::env(PNR_CLOCK_TREE_BOUND)
