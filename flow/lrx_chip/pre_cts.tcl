# Clock tree, before building: the SRAM clock pins leave the core_clk tree, clock gates go to their registers,
# the regions open to the tree

# The SRAMs need up to 0.91 ns of hold at the slow corner. Their clock pins are taken off the tree here
# and fed after it from one of its upper nodes (post_cts.tcl), so that they are clocked ahead of the bank
# registers.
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

# Clock gates at the middle of their registers again, since the placement repair moved the registers
set ::lrx_gate_copies 0
source [file join [file dirname [info script]] clock_gates.tcl]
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
