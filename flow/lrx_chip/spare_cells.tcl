# Spare cells for fixes in the metal layers, placed after global placement with their inputs tied low

set ::spare_block [ord::get_db_block]
set ::spare_db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_count 0
set ::spare_area 0

# Cells of a set, largest first, packed into rows of at most 28.8 um: three rows a set
set ::spare_cells {
  flop0 sg13g2_sdfrbpq_1  buffer2 sg13g2_buf_16
  flop1 sg13g2_sdfrbpq_1  buffer0 sg13g2_buf_8  mux0 sg13g2_mux2_1
  buffer1 sg13g2_buf_8  mux1 sg13g2_mux2_1  aoi sg13g2_a21oi_1  nand0 sg13g2_nand2_1  nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1  nor1 sg13g2_nor2_1  inverter0 sg13g2_inv_2  inverter1 sg13g2_inv_2
  tie_high sg13g2_tiehi  tie_low sg13g2_tielo
}
set ::spare_row_width [expr {round(28.8 * $::spare_dbu)}]

# Rows by height, for their orientation and the site grid
set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set ::spare_rows $row_y [$row getOrient]
}
set first_row [lindex [$::spare_block getRows] 0]
set ::spare_site_width [[$first_row getSite] getWidth]
set ::spare_row_height [[$first_row getSite] getHeight]
lassign [$first_row getOrigin] ::spare_grid_x ::spare_grid_y

proc spare_um {value} {
  expr {round($value * $::spare_dbu)}
}

proc spare_box {group_name} {
  set group [$::spare_block findGroup $group_name]
  if {$group eq "NULL" || [$group getRegion] eq "NULL"} { error "spare_cells: no region $group_name" }
  set box [lindex [[$group getRegion] getBoundaries] 0]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc spare_centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# One set centred on a point and kept inside a box, its cells packed row by row on the site grid, every
# input on the set's low tie. The flops' RESET_B is low too, so they sit cleared, and the high tie is left
# free for a fix that needs a constant one.
proc spare_set {place x y box} {
  set set_number $::spare_count
  set prefix [format lrx_spare%02d $set_number]
  lassign $box box_x0 box_y0 box_x1 box_y1
  set height [expr {3 * $::spare_row_height}]
  set x0 [expr {min(max($x - $::spare_row_width / 2, $box_x0), $box_x1 - $::spare_row_width)}]
  set y0 [expr {min(max($y - $height / 2, $box_y0), $box_y1 - $height)}]
  set x0 [expr {$::spare_grid_x + int(floor(double($x0 - $::spare_grid_x) / $::spare_site_width)) * $::spare_site_width}]
  set y0 [expr {$::spare_grid_y + int(floor(double($y0 - $::spare_grid_y) / $::spare_row_height)) * $::spare_row_height}]
  if {$x0 < $box_x0} { incr x0 $::spare_site_width }
  if {$y0 < $box_y0} { incr y0 $::spare_row_height }
  if {$x0 + $::spare_row_width > $box_x1 || $y0 + $height > $box_y1} {
    error "spare_cells: set $set_number ($place) does not fit at [expr {$x / $::spare_dbu}] [expr {$y / $::spare_dbu}] um"
  }

  set low [odb::dbNet_create $::spare_block ${prefix}_low]
  set cell_x $x0
  set cell_y $y0
  foreach {cell master_name} $::spare_cells {
    set master [$::spare_db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
    if {$cell_x + [$master getWidth] > $x0 + $::spare_row_width} {
      set cell_x $x0
      set cell_y [expr {$cell_y + $::spare_row_height}]
    }
    set inst [odb::dbInst_create $::spare_block $master ${prefix}_$cell]
    $inst setOrient [expr {[dict exists $::spare_rows $cell_y] ? [dict get $::spare_rows $cell_y] : "R0"}]
    $inst setLocation $cell_x $cell_y
    $inst setPlacementStatus PLACED
    set group [tree_region_at [expr {$cell_x + [$master getWidth] / 2}] [expr {$cell_y + [$master getHeight] / 2}]]
    if {$group ne "NULL"} { $group addInst $inst }
    odb::dbStringProperty_create $inst lrx_spare_place $place
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    if {$master_name eq "sg13g2_tielo"} { [$inst findITerm L_LO] connect $low }

    # The flops stay open to the clock tree builder, which a dont_touch flop would stop
    if {![string match sg13g2_sdf* $master_name]} { $inst setDoNotTouch 1 }
    set cell_x [expr {$cell_x + [$master getWidth]}]
    incr ::spare_area [expr {[$master getWidth] * [$master getHeight]}]
  }

  # The tie net has 32 loads, over the fanout limit, and the repair would buffer it
  $low setDoNotTouch 1
  incr ::spare_count
}

set core [$::spare_block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Control band: the reset synchronizers and clock muxes west to east, split at the three widest gaps, a set
# at the middle of each group
set parts [dict create]
foreach inst [$::spare_block getInsts] {
  if {[regexp {^(u_control\.u_clocks\.u_[a-z_]+_(reset_sync|clock_mux))\.} [$inst getName] -> part]} {
    dict lappend parts $part $inst
  }
}
set items {}
dict for {part insts} $parts {
  lappend items [spare_centre $insts]
}
if {[llength $items] < 4} { error "spare_cells: [llength $items] reset synchronizers and clock muxes found" }
set items [lsort -integer -index 0 $items]
set gaps {}
for {set index 1} {$index < [llength $items]} {incr index} {
  lappend gaps [list [expr {[lindex $items $index 0] - [lindex $items $index-1 0]}] $index]
}
set cuts [lsort -integer [lmap gap [lrange [lsort -integer -decreasing -index 0 $gaps] 0 2] { lindex $gap 1 }]]
set control_box [spare_box control]
set start 0
foreach end [concat $cuts [llength $items]] {
  set group [lrange $items $start $end-1]
  set x [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 0 }]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap item $group { lindex $item 1 }]] / double([llength $group]))}]
  spare_set control $x $y $control_box
  set start $end
}

# DAC region: the output registers split into a lower and an upper half
set registers {}
foreach inst [$::spare_block getInsts] {
  if {[regexp {^u_path\.u_dac_out\.dac_(d|frame)} [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend registers [list [lindex [spare_centre [list $inst]] 1] $inst]
  }
}
if {[llength $registers] < 2} { error "spare_cells: [llength $registers] DAC output registers found" }
set registers [lmap item [lsort -integer -index 0 $registers] { lindex $item 1 }]
set half [expr {[llength $registers] / 2}]
lassign [spare_box dac] dac_x0 dac_y0 dac_x1 dac_y1
foreach group [list [lrange $registers 0 $half-1] [lrange $registers $half end]] {
  spare_set dac [expr {($dac_x0 + $dac_x1) / 2}] [lindex [spare_centre $group] 1] [spare_box dac]
}

# Playout gap: its four corners, two rows in
lassign [spare_box playout] gap_x0 gap_y0 gap_x1 gap_y1
set inset [expr {2 * $::spare_row_height}]
foreach {x y} [list $gap_x0 $gap_y0 $gap_x1 $gap_y0 $gap_x0 $gap_y1 $gap_x1 $gap_y1] {
  set inner [list [expr {$gap_x0 + $inset}] [expr {$gap_y0 + $inset}] [expr {$gap_x1 - $inset}] [expr {$gap_y1 - $inset}]]
  spare_set playout $x $y $inner
}

# SRAM column: the banks bottom to top, each pair facing its channel
set srams {}
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    set box [$inst getBBox]
    lappend srams [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
if {[llength $srams] != 8} { error "spare_cells: [llength $srams] SRAMs found, 8 expected" }
set srams [lsort -integer -index 0 $srams]

# SRAM channels: two sets in each, at a quarter and three quarters of its length
foreach pair {0 1 2 3} {
  lassign [lindex $srams [expr {2 * $pair}]] - lower_top column_x0 column_x1
  set upper_bottom [lindex $srams [expr {2 * $pair + 1}] 0]
  if {$upper_bottom - $lower_top < [spare_um 40] || $upper_bottom - $lower_top > [spare_um 200]} {
    error "spare_cells: SRAM pair $pair faces no channel ([expr {($upper_bottom - $lower_top) / $::spare_dbu}] um)"
  }
  set channel [list $column_x0 $lower_top $column_x1 $upper_bottom]
  set y [expr {($lower_top + $upper_bottom) / 2}]
  foreach share {0.25 0.75} {
    spare_set channel [expr {round($column_x0 + $share * ($column_x1 - $column_x0))}] $y $channel
  }
}

# Column edges: three sets on each side, 400 um apart around the column's middle, 10 um off the SRAMs
set column_y0 [lindex $srams 0 0]
set column_y1 [lindex $srams end 1]
set middle [expr {($column_y0 + $column_y1) / 2}]
set offset [expr {[spare_um 10] + $::spare_row_width / 2}]
foreach x [list [expr {$column_x0 - $offset}] [expr {$column_x1 + $offset}]] {
  foreach step {-1 0 1} {
    spare_set column $x [expr {$middle + $step * [spare_um 400]}] $core_box
  }
}

# Deskew and framer regions: two sets each, at a third and two thirds of their height
foreach place {deskew framer} {
  lassign [spare_box $place] x0 y0 x1 y1
  foreach share {0.333 0.667} {
    spare_set $place [expr {($x0 + $x1) / 2}] [expr {round($y0 + $share * ($y1 - $y0))}] [spare_box $place]
  }
}

# Return band: two sets, at a third and two thirds of its width
lassign [spare_box return] x0 y0 x1 y1
foreach share {0.333 0.667} {
  spare_set return [expr {round($x0 + $share * ($x1 - $x0))}] [expr {($y0 + $y1) / 2}] [spare_box return]
}

global_connect
puts [format "spare_cells: %d sets, %d cells, %.0f um2" $::spare_count \
  [expr {$::spare_count * [llength $::spare_cells] / 2}] [expr {double($::spare_area) / $::spare_dbu / $::spare_dbu}]]
