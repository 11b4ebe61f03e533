# One round of the crosstalk ECO on a routed level of release 1.1

read_db $::env(LRX_START)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_insts [dict create]
set changed_nets [dict create]

proc note_inst {inst} {
  dict set ::changed_insts [$inst getName] $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
  }
}

# Targets: the nets over the ECO's aim in the last round's crosstalk report, at either corner
set round $::env(LRX_ROUND)
set targets [dict create]
set file [open $::env(LRX_TARGETS)]
foreach line [split [read $file] \n] {
  if {$line eq ""} continue
  lassign [split $line \t] name classes driver cell glitch
  if {[$block findNet $name] eq "NULL"} { error "eco: target net $name is not in the database" }
  if {![dict exists $targets $name] || $glitch > [dict get $targets $name glitch]} {
    dict set targets $name [dict create classes $classes driver $driver cell $cell glitch $glitch]
  }
}
close $file
puts "eco: round $round, [dict size $targets] target nets"

remove_fillers

# Global routing layers and capacity as in the level's main flow
foreach {layer adjustment} $::env(LRX_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(LRX_LAYERS)
global_route -start_incremental

# Trees of the rst_n, scan_en and test_mode pads
# The repair steps left each pad's net as chains of weak buffers and inverter pairs over long wires (26
# cells deep on scan_en), which neighbours can pull. Those repair cells are taken out, and each pad drives
# one tree: sinks in clusters of at most eight behind buf_4 leaves (inv_4 for a sink that sat behind an
# odd number of repair inverters), leaves in clusters of eight behind buf_8, higher levels behind buf_16,
# and the root reached from the pad through a buf_16 every 400 um. Cells of synthesis end the walk as
# sinks. The nets above the leaves take the wider spacing.
proc region_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
}

proc tree_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect [odb::dbNet_create $block ${name}_out] }
  }
  set group [region_at $x $y]
  if {$group ne "NULL"} { $group addInst $inst }
  $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  note_inst $inst
  return $inst
}

# Items are {pin x y}; the split goes across the longer side
proc split_items {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set parts [expr {([llength $sorted] + $size - 1) / $size}]
  set low [expr {int(round(double([llength $sorted]) * ($parts / 2) / $parts))}]
  concat [split_items [lrange $sorted 0 [expr {$low - 1}]] $size] [split_items [lrange $sorted $low end] $size]
}

proc centre {items} {
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
}

proc rebuild_tree {port} {
  global targets changed_nets trunk_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPadIn* [[[$iterm getInst] getMaster] getName]]} { set pad [$iterm getInst] }
  }
  set root_net [[$pad findITerm p2c] getNet]

  # Sinks by parity, and the repair cells passed
  set sinks {0 {} 1 {}}
  set repair_cells {}
  set queue [list [list $root_net 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(rebuffer|load_slew|fanout)[0-9]+$} [$inst getName]] && [regexp {^sg13g2_(buf|inv)_} $master -> kind]} {
        lappend repair_cells $inst
        lappend queue [list [output_net $inst] [expr {$kind eq "inv" ? 1 - $parity : $parity}]]
      } else {
        set box [$inst getBBox]
        dict lappend sinks $parity [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  foreach parity {0 1} {
    foreach item [dict get $sinks $parity] { [lindex $item 0] disconnect }
  }
  foreach inst $repair_cells {
    set net [output_net $inst]
    dict unset targets [$net getName]
    dict unset changed_nets [$net getName]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # Leaves, then levels of eight until one root is left
  set nodes {}
  foreach {parity master} {0 sg13g2_buf_4 1 sg13g2_inv_4} {
    if {[llength [dict get $sinks $parity]] == 0} continue
    foreach cluster [split_items [dict get $sinks $parity] 8] {
      lassign [centre $cluster] x y
      set leaf [tree_cell lrx_eco_${port}_level1_[llength $nodes] $master $x $y]
      foreach item $cluster { [lindex $item 0] connect [output_net $leaf] }
      lappend nodes [list [input_pin $leaf] $x $y]
    }
  }
  set level 1
  while {[llength $nodes] > 1} {
    incr level
    set upper {}
    foreach cluster [split_items $nodes 8] {
      lassign [centre $cluster] x y
      set node [tree_cell lrx_eco_${port}_level${level}_[llength $upper] [expr {$level == 2 ? "sg13g2_buf_8" : "sg13g2_buf_16"}] $x $y]
      foreach item $cluster { [lindex $item 0] connect [output_net $node] }
      lappend trunk_nets [output_net $node]
      lappend upper [list [input_pin $node] $x $y]
    }
    set nodes $upper
  }

  # Trunk from the pad to the root
  lassign [lindex $nodes 0] input root_x root_y
  set pad_box [[$pad findITerm p2c] getBBox]
  set pad_x [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  set length [expr {abs($root_x - $pad_x) + abs($root_y - $pad_y)}]
  set steps [expr {int($length / (400.0 * $dbu))}]
  for {set step $steps} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($steps + 1)}]
    set trunk [tree_cell lrx_eco_${port}_trunk$step sg13g2_buf_16 \
      [expr {$pad_x + ($root_x - $pad_x) * $share}] [expr {$pad_y + ($root_y - $pad_y) * $share}]]
    $input connect [output_net $trunk]
    lappend trunk_nets [output_net $trunk]
    set input [input_pin $trunk]
  }
  $input connect $root_net
  lappend trunk_nets $root_net
  dict set changed_nets [$root_net getName] 1
  puts "eco: $port had [llength $repair_cells] repair cells, [llength [dict get $sinks 0]] sinks and\
    [llength [dict get $sinks 1]] inverted sinks; its tree has $level levels and $steps trunk buffers over\
    [format %.0f [expr {$length / $dbu}]] um"
}

set trunk_nets {}
if {$round == 1} {
  foreach port $::env(LRX_TREES) {
    rebuild_tree $port
  }
}

# Drivers of the targets
# A weak driver lets the victim float towards its neighbours. In the first round drivers under size 4 grow
# to 4, and to 8 where the net was over the bound itself; a net that is a target again takes the next size.
# Clock buffers keep their size in the first round, where spacing alone is tried on clock nets, and grow
# only on a clock net that is still a target after it.
set resized 0
set grown [dict create]
dict for {name target} $targets {
  if {$round == 1 && "clock" in [split [dict get $target classes] ,]} continue
  set inst [$block findInst [file dirname [dict get $target driver]]]
  if {$inst eq "NULL"} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> kind size]} continue
  if {$round == 1} {
    set new [expr {$size < 4 ? 4 : $size}]
    if {$size == 4 && [dict get $target glitch] > $::env(LRX_BOUND)} { set new 8 }
  } else {
    set new [dict get {1 4 2 4 4 8 8 16 16 16} $size]
  }
  if {$new == $size} continue
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $inst sg13g2_${kind}_$new
  $inst setDoNotTouch $held
  dict set grown $name 1
  note_inst $inst
  incr resized
}
puts "eco: $resized drivers resized"

# Wider spacing on the targets: twice the layer's spacing at first, three times for a net that is a target
# again. A net whose driver cannot grow (a clock cell, a buf_16 or another kind) is held by its wire's
# resistance more than by its driver, so when it comes back its wire is made twice as wide as well.
foreach {rule width spacing} {lrx_spaced2 *1 *2 lrx_spaced3 *1 *3 lrx_wide3 *2 *3} {
  if {[$block findNonDefaultRule $rule] eq "NULL"} { create_ndr -name $rule -width $width -spacing $spacing }
}
foreach net $trunk_nets {
  dict set targets [$net getName] [dict create classes trunk driver - cell - glitch 0 fixed 1]
}
dict for {name target} $targets {
  set net [$block findNet $name]
  set rule [$net getNonDefaultRule]
  set rule [expr {$rule eq "NULL" ? "" : [$rule getName]}]
  set fixed [expr {[dict exists $target fixed] || ![dict exists $grown $name]}]
  if {$rule eq ""} {
    set rule lrx_spaced2
  } elseif {$fixed} {
    set rule lrx_wide3
  } else {
    set rule lrx_spaced3
  }
  assign_ndr -ndr $rule -net $name
  dict set changed_nets $name 1
}

# Only new and resized cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_insts [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Routing of the changed nets
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental
lassign [split $::env(LRX_LAYERS) -] bottom top
detailed_route -output_drc $::env(LRX_REPORT_DIR)/round${round}_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
check_antennas

write_db $::env(LRX_ECO_ODB)
puts "eco: done, [llength [$block getInsts]] cells"
