# After global placement: clock gates by their registers, trees of the domain resets, of the static control
# pads and of the lanes' reset requests, then the spare cells

# The floorplan's timing repair can leave an inverter or buffer whose loads it has moved to another copy, so that
# its output drives nothing (run 61: rebuffer8765 and rebuffer9487). Such a cell is removed, since the hand-off
# check refuses an output that reaches no pin.
set dead 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [lindex [lmap term [$inst getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]
  set net [$output getNet]
  if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} continue
  odb::dbInst_destroy $inst
  if {$net ne "NULL"} { odb::dbNet_destroy $net }
  incr dead
}
puts "pre_resize: $dead buffers and inverters that drove nothing removed"

source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. pad_trees.tcl]
tree_finish
source [file join [file dirname [info script]] spare_cells.tcl]
