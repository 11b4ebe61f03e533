# Clock tree, before building: the SRAM clock pins leave the core_clk tree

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
