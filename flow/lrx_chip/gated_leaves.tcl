# Gated leaves: the tree builder's inverter pair behind each clock gate taken out, and one buffer put in,
# grown where the gate's own edge is too slow for its registers

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster $::env(LRX_CLOCK_GATE_CELL)]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  error "gated_leaves: [$inst getName] has no output"
}

proc is_tree_cell {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc is_register_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && ![$master isBlock] && [$master getName] ne $::env(LRX_CLOCK_GATE_CELL)
    && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# The cells behind a gate's output down to its registers, as {cells pins}. It is empty where the subtree
# reaches anything but buffers, inverters and register clock pins (a coarse gate's word gates, say), or
# where a register sits behind an odd number of inverters.
proc leaf_subtree {net inverted} {
  set cells {}
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      set flip [string match sg13g2_inv_* [[$inst getMaster] getName]]
      set below [leaf_subtree [[output_of $inst] getNet] [expr {$inverted ^ $flip}]]
      if {![llength $below]} { return {} }
      lappend cells $inst {*}[lindex $below 0]
      lappend pins {*}[lindex $below 1]
    } elseif {[is_register_clock $iterm] && !$inverted} {
      lappend pins $iterm
    } else {
      return {}
    }
  }
  list $cells $pins
}

# Subtrees out, registers straight on their gate
set all_gates [lmap inst [$block getInsts] { expr {[$inst getMaster] eq $gate_master ? $inst : [continue]} }]
set gates {}
set removed 0
set nodes 0
foreach inst $all_gates {
  set output [[$inst findITerm GCLK] getNet]
  set subtree [leaf_subtree $output 0]
  if {![llength $subtree]} {
    incr nodes
    continue
  }
  lassign $subtree cells pins
  # The kit's fanout limit of 8 holds on clock nets too, so a gate of more registers keeps its subtree
  if {[llength $pins] > 8} {
    incr nodes
    continue
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $output
  }
  foreach cell $cells {
    set cell_output [[output_of $cell] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $cell_output
    incr removed
  }
  lappend gates $inst
}
if {![llength $gates]} { error "gated_leaves: no clock gate drives registers alone" }
puts "gated_leaves: $removed tree cells removed behind [llength $gates] gates, $nodes gates keep their subtrees"

# One buffer where the gate's edge is slow
# A gate whose slowest register clock pin exceeds LRX_GATED_SLEW at the slow corner on placement
# estimates gets a buf_1 beside it, grown a size at a time until its pins meet the limit. The buffer
# switches only while the gate is open, where a copy of the gate or a stronger gate cell would take the
# clock in every cycle.
proc leaf_slew {gate} {
  set driver [$gate findITerm GCLK]
  set net [$driver getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_tree_cell [$iterm getInst]]} { set net [[output_of [$iterm getInst]] getNet] }
  }
  set worst 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
  }
  return $worst
}

set limit $::env(LRX_GATED_SLEW)
set every [expr {[info exists ::env(LRX_GATED_BUFFER_EVERY)] && $::env(LRX_GATED_BUFFER_EVERY)}]
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set dbu [$block getDbUnitsPerMicron]
set buffers [dict create]
estimate_parasitics -placement
foreach size $sizes {
  set slow {}
  foreach gate $gates {
    if {[leaf_slew $gate] > $limit || ($every && $size eq "sg13g2_buf_1")} { lappend slow $gate }
  }
  foreach gate $slow {
    if {[dict exists $buffers $gate]} {
      [dict get $buffers $gate] swapMaster [[ord::get_db] findMaster $size]
      continue
    }
    set output [[$gate findITerm GCLK] getNet]
    set name "[$gate getName]_drive"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size] $name]
    set driven [odb::dbNet_create $block "[$output getName]_drive"]
    $driven setSigType CLOCK
    foreach iterm [$output getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $driven
    lassign [$gate getLocation] x y
    $buffer setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    set group [$gate getGroup]
    if {$group ne "NULL"} { $group addInst $buffer }
    dict set buffers $gate $buffer
  }
  if {![llength $slow]} break
  estimate_parasitics -placement
}
set over 0
foreach gate $gates {
  if {[leaf_slew $gate] > $limit} { incr over }
}
set counts [dict create]
dict for {gate buffer} $buffers {
  dict incr counts [[$buffer getMaster] getName]
}
puts "gated_leaves: [expr {[llength $gates] - [dict size $buffers]}] gates drive their registers alone,\
  buffers behind [dict size $buffers] ([lsort -stride 2 $counts]), $over still over $limit ns"
