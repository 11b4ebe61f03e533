# Functional ECO on release 1.2's routed chip
# The underflow toggle gets a reset synchronizer of its own (design review D16), and the reset trunks over
# the crosstalk bound a repeater each. Cells of the start keep their places; new cells take free sites
# beside their sinks, and only the nets they touch are routed again.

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

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
  return $inst
}

proc find_pin {name pin} {
  set iterm [[find_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $name" }
  return $iterm
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc note_net {net} {
  if {[$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
}

# The reset and clock trees are dont_touch; the flags are lifted only for the change of one pin
proc connect {iterm net} {
  set inst [$iterm getInst]
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  note_net $net
}

# A region's cells stay inside it, so a new cell placed there joins the region's group
proc group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return $group }
    }
  }
  return NULL
}

# A new cell takes the run of filler cells nearest its target that is wide enough for it and lies wholly in
# the target's region, or outside every region for a target outside them, in place of those fillers; the
# filler step fills what is left of the run afterwards
proc filler_runs {} {
  set rows [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [[$inst getMaster] getWidth] $inst]
  }
  set runs {}
  dict for {y fillers} $rows {
    set run {}
    foreach filler [lsort -integer -index 0 $fillers] {
      lassign $filler x width inst
      if {$run ne {} && $x == [lindex $run 1]} {
        lset run 1 [expr {$x + $width}]
        lset run 3 [concat [lindex $run 3] [list $inst]]
      } else {
        if {$run ne {}} { lappend runs $run }
        set run [list $x [expr {$x + $width}] $y [list $inst]]
      }
    }
    lappend runs $run
  }
  return $runs
}

proc take_room {inst x y} {
  set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
  set step [$site getWidth]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set target_group [group_at $x $y]
  set best 1e18
  foreach run [filler_runs] {
    lassign $run start end row fillers
    if {$end - $start < $width} continue
    set left [expr {max($start, min($end - $width, $x - $width / 2))}]
    set left [expr {$start + (($left - $start) / $step) * $step}]
    if {[group_at [expr {$left + 1}] [expr {$row + 1}]] ne $target_group ||
        [group_at [expr {$left + $width - 1}] [expr {$row + $height - 1}]] ne $target_group} continue
    set distance [expr {abs($left + $width / 2 - $x) + abs($row + $height / 2 - $y)}]
    if {$distance < $best} {
      set best $distance
      set place [list $left $row $fillers]
    }
  }
  if {$best == 1e18} { error "eco: no room for [$inst getName]" }
  lassign $place left row fillers
  set orient [[lindex $fillers 0] getOrient]
  foreach filler $fillers {
    lassign [$filler getLocation] fx fy
    if {$fx < $left + $width && $fx + [[$filler getMaster] getWidth] > $left} {
      odb::dbInst_destroy $filler
      incr ::fillers_removed
    }
  }
  $inst setOrient $orient
  $inst setLocation $left $row
  return $best
}

proc new_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} { error "eco: could not create $name" }
  set distance [take_room $inst $x $y]
  lassign [centre_of $inst] cx cy
  set group [group_at $cx $cy]
  if {$group ne "NULL"} { $group addInst $inst }
  $inst setPlacementStatus PLACED
  dict set ::changed_insts $name 1
  dict set ::displacement $name [expr {$distance / double([$block getDbUnitsPerMicron])}]
  return $inst
}

# The point of a routed net's wire at half the wire length from the driver to the nearest of the far pins.
# Wire shapes and vias are nodes joined where they overlap on a shared layer; the walk adds up each shape's
# length from the point where it was entered.
proc shape_layers {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} { set via [$shape getVia] }
    return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list [[$shape getTechLayer] getName]]
}

proc touching {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2] &&
        [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc wire_middle {net driver far_pins} {
  set nodes {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    lappend nodes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [shape_layers $shape] [$shape isVia]]
  }
  foreach iterm [concat [list $driver] $far_pins] {
    set box [$iterm getBBox]
    lappend nodes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {Metal1} 1]
  }
  set count [llength $nodes]
  set source [expr {$count - [llength $far_pins] - 1}]

  # Shortest walk from the driver's pin; each point is where a node was entered
  set distance [lrepeat $count 1e18]
  set entry [lrepeat $count {}]
  set previous [lrepeat $count -1]
  lset distance $source 0
  set box [lindex $nodes $source 0]
  lset entry $source [list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] [expr {([lindex $box 1] + [lindex $box 3]) / 2}]]
  set open [list $source]
  while {[llength $open]} {
    set open [lsort -real -command {apply {{a b} { upvar distance d; expr {[lindex $d $a] < [lindex $d $b] ? -1 : 1} }}} $open]
    set open [lassign $open node]
    lassign [lindex $nodes $node] box layers
    lassign [lindex $entry $node] ex ey
    for {set other 0} {$other < $count} {incr other} {
      lassign [lindex $nodes $other] other_box other_layers via
      if {$other == $node || ![touching $box $other_box]} continue
      set shared 0
      foreach layer $layers { if {$layer in $other_layers} { set shared 1 } }
      if {!$shared} continue
      set x [expr {max([lindex $other_box 0], min([lindex $other_box 2], $ex))}]
      set y [expr {max([lindex $other_box 1], min([lindex $other_box 3], $ey))}]
      set step [expr {[lindex $distance $node] + abs($x - $ex) + abs($y - $ey)}]
      if {$step < [lindex $distance $other]} {
        lset distance $other $step
        lset entry $other [list $x $y]
        lset previous $other $node
        if {$other ni $open} { lappend open $other }
      }
    }
  }

  # Nearest far pin, and the point at half its distance on the walk back
  set target -1
  for {set node [expr {$source + 1}]} {$node < $count} {incr node} {
    if {$target < 0 || [lindex $distance $node] < [lindex $distance $target]} { set target $node }
  }
  set total [lindex $distance $target]
  if {$total >= 1e18} { error "eco: the wire of [$net getName] does not join its driver to its far pins" }
  set half [expr {$total / 2.0}]
  set node $target
  while {[lindex $distance [lindex $previous $node]] > $half} { set node [lindex $previous $node] }
  lassign [lindex $entry [lindex $previous $node]] x0 y0
  lassign [lindex $entry $node] x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set part [expr {$length > 0 ? ($half - [lindex $distance [lindex $previous $node]]) / $length : 0}]
  list [expr {int($x0 + ($x1 - $x0) * $part)}] [expr {int($y0 + ($y1 - $y0) * $part)}] $total
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: could not create net $name" }
  note_net $net
  return $net
}

set fillers_removed 0
set displacement [dict create]
foreach {layer adjustment} $::env(LRX_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(LRX_LAYERS)
global_route -start_incremental

# Toggle reset synchronizer
# It sits beside the converter domain's own synchronizer, on the same dac_clk leaf, test-mode select net
# and scan chain, and takes its request from the rst_n pad alone.
set sync u_control.u_clocks.u_dac_count_reset_sync
set neighbour u_control.u_clocks.u_dac_reset_sync
set neighbour_first [find_inst "${neighbour}.stage_first\$_DFF_PN0_"]
set neighbour_last [find_inst "${neighbour}.stage_last\$_DFF_PN0_"]
set neighbour_select [find_inst ${neighbour}.u_select]
lassign [centre_of $neighbour_first] first_x first_y
lassign [centre_of $neighbour_last] last_x last_y
lassign [centre_of $neighbour_select] select_x select_y

# The last stage, the select and the trunk's first buffer take the free sites nearest the neighbour, since
# the last stage's output and the select are ahead of the toggle's clear; the first stage may sit further
# off, and the tie cell beside it
set last [new_cell "${sync}.stage_last\$_DFF_PN0_" sg13g2_sdfrbpq_1 $last_x $last_y]
lassign [centre_of $last] new_last_x new_last_y
set select [new_cell ${sync}.u_select sg13g2_mux2_1 $new_last_x $new_last_y]
lassign [centre_of $select] new_select_x new_select_y
set first [new_cell "${sync}.stage_first\$_DFF_PN0_" sg13g2_sdfrbpq_1 $first_x $first_y]
lassign [centre_of $first] new_first_x new_first_y
set tie [new_cell "${sync}.stage_first\$_DFF_PN0__tie" sg13g2_tiehi $new_first_x $new_first_y]

set clock_net [[$neighbour_first findITerm CLK] getNet]
foreach flop [list $first $last] {
  connect [$flop findITerm CLK] $clock_net
}
connect [$tie findITerm L_HI] [new_net "${sync}.stage_first\$_DFF_PN0__tie_out"]
connect [$first findITerm D] [[$tie findITerm L_HI] getNet]
set stage_first_net [new_net ${sync}.stage_first]
connect [$first findITerm Q] $stage_first_net
connect [$last findITerm D] $stage_first_net
connect [$last findITerm SCD] $stage_first_net
set stage_last_net [new_net ${sync}.stage_last]
connect [$last findITerm Q] $stage_last_net
connect [$select findITerm A0] $stage_last_net
connect [$select findITerm S] [[$neighbour_select findITerm S] getNet]

# Request: a buffer on the rst_n pad's core net, in the first row above the pad
set pad [find_inst u_pads.u_pad_rst_n]
set pad_net [[$pad findITerm p2c] getNet]
set pin_box [[$pad findITerm p2c] getBBox]
set core [$block getCoreArea]
set request [new_cell lrx_feco_rst_n_0 sg13g2_buf_8 [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
  [expr {[$core yMin] + 2 * $dbu}]]
connect [$request findITerm A] $pad_net
set request_net [new_net lrx_feco_rst_n_0_out]
connect [$request findITerm X] $request_net
foreach iterm [list [$first findITerm RESET_B] [$last findITerm RESET_B] [$select findITerm A1]] {
  connect $iterm $request_net
}

# Scan: the new flops go ahead of the neighbour's first stage in its chain, so the chain's end and its
# scan-out buffer stay as they were
set chain_net [[$neighbour_first findITerm SCD] getNet]
connect [$first findITerm SCD] $chain_net
connect [$neighbour_first findITerm SCD] $stage_last_net

# Scan enable: the nearest leaf of the scan_en tree is full, so one of its sinks and the new flops go behind
# a buffer on it
set leaf_net [[$neighbour_first findITerm SCE] getNet]
set moved {}
set best 1e18
foreach iterm [$leaf_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [centre_of [$iterm getInst]] x y
  set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
  if {$distance < $best && [$iterm getInst] ne $neighbour_first} {
    set best $distance
    set moved $iterm
  }
}
set scan_buffer [new_cell lrx_feco_scan_en_0 sg13g2_buf_2 $new_last_x $new_last_y]
set scan_net [new_net lrx_feco_scan_en_0_out]
connect $moved $scan_net
connect [$scan_buffer findITerm A] $leaf_net
connect [$scan_buffer findITerm X] $scan_net
foreach flop [list $first $last] {
  connect [$flop findITerm SCE] $scan_net
}

# Toggle clear: the select drives a trunk to the DAC output's toggle, with a repeater at its middle
set toggle [find_inst "u_path.u_dac_out.underflow_toggle\$_DFFE_PN0P_"]
lassign [centre_of $toggle] toggle_x toggle_y
set select_net [new_net ${sync}.u_select_out]
connect [$select findITerm X] $select_net
set trunk0 [new_cell lrx_feco_count_reset_trunk0 sg13g2_buf_8 $new_select_x $new_select_y]
connect [$trunk0 findITerm A] $select_net
set trunk0_net [new_net lrx_feco_count_reset_trunk0_out]
connect [$trunk0 findITerm X] $trunk0_net
set trunk1 [new_cell lrx_feco_count_reset_trunk1 sg13g2_buf_8 [expr {($new_select_x + $toggle_x) / 2}] \
  [expr {($new_select_y + $toggle_y) / 2}]]
connect [$trunk1 findITerm A] $trunk0_net
set trunk1_net [new_net lrx_feco_count_reset_trunk1_out]
connect [$trunk1 findITerm X] $trunk1_net
connect [$toggle findITerm RESET_B] $trunk1_net
# The request runs beside the core clock's root net and the trunk beside the dac_clk trunk, so both take
# three times the layer's spacing
if {[$block findNonDefaultRule lrx_spaced3] eq "NULL"} { error "eco: the start has no rule lrx_spaced3" }
foreach net [list $request_net $trunk0_net $trunk1_net] {
  assign_ndr -ndr lrx_spaced3 -net [$net getName]
}
puts "eco: [dict size $changed_insts] cells for the toggle's reset synchronizer"

# Scan chains with the new flops ahead of the neighbour's first stage
set chains [open $::env(LRX_CHAINS_IN)]
set lines [split [string trimright [read $chains] \n] \n]
close $chains
set result {}
set inserted 0
foreach line $lines {
  if {[regexp {^chain } $line]} { set header [llength $result] }
  if {[string trim $line] eq "pos [$neighbour_first getName]"} {
    lappend result "  pos [$first getName]" "  pos [$last getName]"
    regexp {length ([0-9]+)} [lindex $result $header] -> length
    lset result $header [regsub {length [0-9]+} [lindex $result $header] "length [expr {$length + 2}]"]
    incr inserted
  }
  lappend result $line
}
if {$inserted != 1} { error "eco: [$neighbour_first getName] found $inserted times in the chains" }
set out [open $::env(LRX_CHAINS_OUT) w]
puts $out [join $result \n]
close $out

# Repeaters at the middle of the trunks over the crosstalk bound
# Each trunk keeps its near sinks; the far ones, read off the layout, go behind a repeater of the driver's
# size at the middle of the routed wire to them. play_level2_0 and core_level2_3 reach one leaf 660 um and
# 670 um from their clusters, and play_trunk1 is a single wire that goes round an SRAM. link_level2_2 and
# link_level4_0 fan out both ways from the driver: the first has a short southern arm, so only its northern
# one goes behind a repeater, and the second gets one on each arm. The SRAM clock feed trunk2 reaches the
# upper two SRAM pairs 800 um and 1,150 um north and the lowest 320 um south, which go behind a repeater
# for each arm; the pair beside the driver stays on it.
set repeaters {
  lrx_reset_play_level2_0 middle {lrx_reset_play_level1_0}
  lrx_reset_core_level2_3 middle {lrx_reset_core_level1_56}
  lrx_reset_play_trunk1 middle {lrx_reset_play_trunk2}
  lrx_reset_link_level2_2 middle {lrx_reset_link_level1_93 lrx_reset_link_level1_74 lrx_reset_link_level1_96 lrx_reset_link_level1_100}
  lrx_reset_link_level4_0 north {lrx_reset_link_level3_2}
  lrx_reset_link_level4_0 south {lrx_reset_link_level3_0}
  lrx_sram_trunk2 north {lrx_sram_pair2 lrx_sram_pair3}
  lrx_sram_trunk2 south {lrx_sram_pair0}
}
foreach {driver side far} $repeaters {
  set driver_inst [find_inst $driver]
  set trunk_net [[$driver_inst findITerm X] getNet]
  set far_pins {}
  foreach sink $far {
    set iterm [find_pin $sink A]
    if {[$iterm getNet] ne $trunk_net} { error "eco: $sink is not on [$trunk_net getName]" }
    lappend far_pins $iterm
  }
  lassign [wire_middle $trunk_net [$driver_inst findITerm X] $far_pins] middle_x middle_y length
  set repeater [new_cell ${driver}_$side [[$driver_inst getMaster] getName] $middle_x $middle_y]
  set middle_net [new_net ${driver}_${side}_out]
  $middle_net setSigType [$trunk_net getSigType]
  $repeater setDoNotTouch [$driver_inst isDoNotTouch]
  connect [$repeater findITerm A] $trunk_net
  connect [$repeater findITerm X] $middle_net
  foreach iterm $far_pins {
    connect $iterm $middle_net
  }
  set rule [$trunk_net getNonDefaultRule]
  if {$rule ne "NULL"} { assign_ndr -ndr [$rule getName] -net [$middle_net getName] }
  $middle_net setDoNotTouch [$trunk_net isDoNotTouch]
  puts "eco: repeater ${driver}_$side for [llength $far_pins] sinks, [format %.1f [expr {$length / double($dbu)}]] um\
    of wire to the nearest, middle at [format %.1f [expr {$middle_x / double($dbu)}]] [format %.1f [expr {$middle_y / double($dbu)}]] um"
}

# Only new cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_insts [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement
foreach name [dict keys $changed_insts] {
  set inst [$block findInst $name]
  lassign [centre_of $inst] x y
  puts "eco: placed $name ([[$inst getMaster] getName]) at [format %.2f [expr {$x / double($dbu)}]]\
    [format %.2f [expr {$y / double($dbu)}]] um, [format %.1f [dict get $displacement $name]] um from its target"
}
filler_placement -prefix FECO_FILLER_ $::env(FILL_CELLS)
check_placement
global_connect
puts "eco: $fillers_removed filler cells removed, [llength [$block getInsts]] cells"

# Routing of the changed nets
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $changed_nets] nets to route again"
global_route -end_incremental
lassign [split $::env(LRX_LAYERS) -] bottom top
detailed_route -output_drc $::env(LRX_REPORT_DIR)/feco_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  -verbose 1
check_antennas

write_db $::env(LRX_ECO_ODB)
puts "eco: done, [llength [$block getInsts]] cells"
