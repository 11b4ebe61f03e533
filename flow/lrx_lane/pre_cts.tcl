# Port buffers that placement could not give, the capture registers beside their pins, then the trees of the
# static control inputs, whose sinks then stand where they stay

# scan_in is unread until the chains are stitched, after the port buffers were placed, so its first scan
# flop would hang on the pin. Every switching input that reaches logic other than a buffer gets one beside it.
set block [ord::get_db_block]
set static_inputs {lane_clk core_clk test_mode}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getName] in $static_inputs} continue
  set net [$port getNet]
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} { set unbuffered 1 }
  }
  if {!$unbuffered} continue

  set name [$port getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "input_$name"]
  set core_net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $core_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $core_net
  lassign [$port getFirstPinLocation] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "ports: buffer on $name"
}
global_connect

source [file join [file dirname [info script]] capture_place.tcl]

source [file join [file dirname [info script]] .. pad_trees.tcl]
tree_finish
detailed_placement
