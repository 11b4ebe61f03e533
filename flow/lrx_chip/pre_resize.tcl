# After global placement: clock gates by their registers, trees of the domain resets, of the static control
# pads and of the lanes' reset requests, then the spare cells

source [file join [file dirname [info script]] clock_gates.tcl]
source [file join [file dirname [info script]] reset_tree.tcl]
source [file join [file dirname [info script]] .. pad_trees.tcl]
tree_finish
source [file join [file dirname [info script]] spare_cells.tcl]
