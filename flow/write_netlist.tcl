# Netlist of a routed level for the hand-off, without the cells that have supply pins only (fill, I/O fill, corners)

read_db $::env(LRX_ODB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set signals [lmap mterm [$master getMTerms] { expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1} }]
  if {![llength $signals]} {
    dict set physical [$master getName] 1
  }
}
puts "netlist: leaving out [lsort [dict keys $physical]]"
write_verilog -remove_cells [dict keys $physical] $::env(LRX_NETLIST)
