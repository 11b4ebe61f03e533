# Reset trees of the synchronized domain resets, built after global placement

# Synthesis buffers each reset for the kit's fanout limit of 8 without regard to placement, and the repair
# steps then thread those buffers into chains of up to 69 cells along the die, which cost the link reset
# most of its recovery margin. Each reset behind a synchronizer's test-mode select is therefore taken
# down to its sink pins and built again as a tree of clusters. The tree is kept from the repair steps,
# which would otherwise rebuild it.
source [file join [file dirname [info script]] .. tree_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sink pins behind the buffers of a net, and the buffers passed
proc reset_cone {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend buffers $inst
      lassign [reset_cone [[$inst findITerm X] getNet]] more_sinks more_buffers
      lappend sinks {*}$more_sinks
      lappend buffers {*}$more_buffers
    } else {
      lappend sinks $iterm
    }
  }
  list $sinks $buffers
}

# The scan chain's next flop, stitched by location, can lie far from a synchronizer's last stage, whose weak
# output then drives a long wire ahead of the select. A buffer beside the flop takes every load but the select.
proc reset_scan_tap {prefix} {
  set block [ord::get_db_block]
  set flop {}
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [[$inst getMaster] isSequential]} { set flop $inst }
  }
  if {$flop eq ""} { error "reset_tree: no flop $prefix" }
  set net [[$flop findITerm Q] getNet]
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *_reset_sync.u_select [[$iterm getInst] getName]]} { lappend others $iterm }
  }
  if {![llength $others]} return
  foreach iterm $others { $iterm disconnect }
  lassign [tree_centre $flop] x y
  set node [tree_cell ${prefix}_tap sg13g2_buf_2 [list [list - $x $y [$flop getGroup]]]]
  foreach iterm $others { $iterm connect [[tree_output [[lindex $node 0] getInst]] getNet] }
  [lindex $node 0] connect $net
}

# An inverter that the floorplan's timing repair put on a reset net joined the region of its driver, the
# synchronizer's, which can lie far from the logic that it feeds (run 58: the play reset's inverter into the
# converter FIFO's ready sat in the control region, 1 mm from its loads). Such a data sink moves to the region
# and the centre of its own loads before the tree is built.
proc reset_sink_home {pin} {
  set inst [$pin getInst]
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} return
  set output [[tree_output $inst] getNet]
  set counts [dict create]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    dict incr counts [$load getGroup]
    lassign [tree_centre $load] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} return
  set home [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set group [$inst getGroup]
  if {$home eq "NULL" || $home eq $group} return
  if {$group ne "NULL"} { $group removeInst $inst }
  $home addInst $inst
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts "reset_tree: [$inst getName] moved to region [$home getName] beside its [llength $xs] loads"
}

# The selects are listed first, since the rebuild destroys cells of the block
set selects {}
foreach inst [$block getInsts] {
  if {[string match *_reset_sync.u_select [$inst getName]]} { lappend selects $inst }
}
if {[llength $selects] == 0} { error "reset_tree: no reset synchronizer found" }

# Leaf buffers are buf_4 (buf_8 over more than 60 um), the level above buf_8, and every other cell buf_16. A level 2 cluster spread over
# more than 300 um takes a buf_16 too, because the router's estimate found that crosstalk could flip a
# buf_8 with 1.4 mm of wire, and a glitch on a reset clears registers. A leaf cluster spans at most 150 um.
set fanout 8
foreach select $selects {
  regexp {u_([a-z_]+)_reset_sync} [$select getName] -> domain
  set root_net [[$select findITerm X] getNet]
  lassign [reset_cone $root_net] sinks buffers
  reset_scan_tap [regsub {u_select$} [$select getName] stage_last]

  foreach pin $sinks {
    if {[[$pin getMTerm] getName] ne "RESET_B"} { reset_sink_home $pin }
  }

  # Sinks by region
  set regions [dict create]
  foreach pin $sinks {
    set inst [$pin getInst]
    lassign [tree_centre $inst] x y
    dict lappend regions [$inst getGroup] [list $pin $x $y [$inst getGroup]]
    $pin disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }

  # Leaf buffers, then levels of eight until one root, and a trunk from the select to the root
  set nodes {}
  dict for {group items} $regions {
    foreach cluster [tree_clusters $items $fanout 150] {
      lappend nodes [tree_leaf lrx_reset_${domain}_level1_[llength $nodes] buf $cluster]
    }
  }
  set leaves [llength $nodes]
  set first [llength $::tree_wide_nets]
  lassign [tree_levels lrx_reset_${domain} $nodes] root level
  lassign [tree_centre $select] start_x start_y
  lassign [tree_trunk lrx_reset_${domain} $root $start_x $start_y] node stages length
  [lindex $node 0] connect $root_net
  lappend ::tree_wide_nets $root_net
  set repeaters 0
  foreach net [lrange $::tree_wide_nets $first end] {
    incr repeaters [tree_repeaters $net lrx_reset_${domain}]
  }
  puts "reset_tree: $domain reset, [llength $sinks] pins in [dict size $regions] regions, $leaves leaf buffers,\
    $level levels, $stages trunk buffers over [format %.0f $length] um, $repeaters repeaters,\
    [llength $buffers] buffers removed"
}
