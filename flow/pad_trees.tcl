# Trees of the static control inputs (rst_n, scan_en, test_mode), built after global placement

# Each input's net is taken down to its sink pins through the buffers and inverters that synthesis and
# placement put on it, and built again as a tree of clusters from its pad, or from its port on the lane:
# leaves of at most eight sinks within 150 um (inverters for a sink behind an odd number of inverters), of
# size 4, or 8 over more than 60 um, and of size 16 for an input of under 200 sinks, whose leaves lie far
# apart, then the levels and trunk of the reset trees, and repeaters on long nets. Left to the repair steps, these nets became chains
# of buf_1 and inv_1 cells, 26 deep on the chip's scan_en in release 1.1, which neighbours could pull.
source [file join [file dirname [info script]] tree_cells.tcl]
set block [ord::get_db_block]

proc pad_tree {port} {
  set block [ord::get_db_block]
  set pad [$block findInst u_pads.u_pad_$port]
  if {$pad ne "NULL"} {
    set driver [$pad findITerm p2c]
    set root_net [$driver getNet]
    lassign [tree_centre $pad] start_x start_y
  } else {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "pad_tree: no $port port" }
    set root_net [$term getNet]
    lassign [$term getFirstPinLocation] found start_x start_y
    if {!$found} { error "pad_tree: $port has no pin" }
  }

  # Sinks by parity and region, and the cells passed
  set groups [dict create]
  set passed {}
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master] && ![$inst isDoNotTouch]} {
        lappend passed $inst
        set next [expr {[string match sg13g2_inv_* $master] ? 1 - $parity : $parity}]
        lappend queue [list [[tree_output $inst] getNet] $next]
      } else {
        lassign [tree_centre $inst] x y
        dict lappend groups [list $parity [$inst getGroup]] [list $iterm $x $y [$inst getGroup]]
      }
    }
  }
  set sinks 0
  dict for {key items} $groups {
    foreach item $items { [lindex $item 0] disconnect }
    incr sinks [llength $items]
  }
  foreach inst $passed {
    set net [[tree_output $inst] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }

  # Leaves, levels, trunk and repeaters
  set nodes {}
  set inverted 0
  dict for {key items} $groups {
    set kind [expr {[lindex $key 0] ? "inv" : "buf"}]
    foreach cluster [tree_clusters $items 8 150] {
      if {$sinks < 200} {
        lappend nodes [tree_cell lrx_${port}_level1_[llength $nodes] sg13g2_${kind}_16 $cluster]
      } else {
        lappend nodes [tree_leaf lrx_${port}_level1_[llength $nodes] $kind $cluster]
      }
      if {[lindex $key 0]} { incr inverted [llength $cluster] }
    }
  }
  set leaves [llength $nodes]
  set first [llength $::tree_wide_nets]
  lassign [tree_levels lrx_$port $nodes] root level
  lassign [tree_trunk lrx_$port $root $start_x $start_y] node stages length
  [lindex $node 0] connect $root_net
  lappend ::tree_wide_nets $root_net
  set repeaters 0
  foreach net [lrange $::tree_wide_nets $first end] {
    incr repeaters [tree_repeaters $net lrx_$port]
  }
  puts "pad_tree: $port, $sinks sinks ($inverted inverted), $leaves leaves, $level levels, $stages trunk buffers over\
    [format %.0f $length] um, $repeaters repeaters, [llength $passed] cells removed"
}

# Trunk to a far input pin
# The lanes' reset requests leave their gates in the control band and run up to 2 mm to the lanes' pins on
# the west edge. Each gets a buf_16 every 250 um in place of the buffers and inverter pairs that synthesis
# and placement put on it, and an inv_4 beside the pin where those inverters were odd in number. A buf_8 in
# the gate's region takes the gate's weak output, since legalization moved one gate 150 um into its region,
# away from a trunk buffer that global placement had left beside it.
proc pin_trunk {pin} {
  set net [$pin getNet]
  set passed {}
  set parity 0
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || [$driver isDoNotTouch]} break
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} break
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads != 1} break
    lappend passed $driver
    if {[string match sg13g2_inv_* $master]} { set parity [expr {1 - $parity}] }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver eq "NULL"} { error "pin_trunk: [[$pin getInst] getName]/[[$pin getMTerm] getName] has no driver" }
  $pin disconnect
  foreach inst $passed {
    set output [[tree_output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set box [$pin getBBox]
  set prefix lrx_[string map {. _ / _} [[$pin getInst] getName]]_[[$pin getMTerm] getName]
  set node [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] NULL]
  if {$parity} {
    set node [tree_cell ${prefix}_invert sg13g2_inv_4 [list $node]]
  }
  lassign [tree_centre $driver] start_x start_y
  lassign [tree_trunk $prefix $node $start_x $start_y] node stages length
  set node [tree_cell ${prefix}_drive sg13g2_buf_8 [list [list [lindex $node 0] $start_x $start_y [$driver getGroup]]]]
  [lindex $node 0] connect $net
  lappend ::tree_wide_nets $net
  puts "pin_trunk: $prefix, $stages trunk buffers over [format %.0f $length] um, [llength $passed] cells removed,\
    inverted $parity"
}

foreach port $::env(LRX_TREE_PORTS) {
  pad_tree $port
}
if {[info exists ::env(LRX_TRUNK_PINS)]} {
  set trunk_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $::env(LRX_TRUNK_PINS) && [$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend trunk_pins $iterm
      }
    }
  }
  foreach pin $trunk_pins {
    pin_trunk $pin
  }
}
