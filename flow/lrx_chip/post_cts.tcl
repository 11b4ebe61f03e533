# Clock tree, once built: regions closed again, SRAM clock trunk, lane clocks from their pads and the DAC
# clock trim, then repair

source [file join [file dirname [info script]] .. tree_cells.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] gated_leaves.tcl]

# A buffer of the trees built here joins the region where it stands, or the legalizer moves it out
proc clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  place_inst -name $name -location [list $x $y]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set group [tree_region_at [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]]
  if {$group ne "NULL"} { $group addInst $inst }
  return $inst
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_clock_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]}
}

# Regions closed again, with the tree cells that stand in them
# A member that the tree builder replaced is gone (the SPI output register's clock inverter, whose copy
# joins as a tree cell).
set gone 0
set joined 0
dict for {name members} $::lrx_members {
  set group [$block findGroup $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} {
      incr gone
      continue
    }
    $group addInst $inst
  }
  set region [$group getRegion]
  $region setRegionType INCLUSIVE
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![is_clock_buffer $inst]} continue
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "post_cts: regions closed, $joined tree cells joined the regions that they stand in, $gone members gone"

# Clock buffer sizes, by span (long_drivers.tcl), on the clock nets and the trees' nets. The legalizer can
# leave a tree cell far from its loads (a scan enable leaf buf_4 281 um from its one register), so the
# trees are sized again here. Evening out the tree resizes some cells, so the rule is applied once more
# after it.
source [file join [file dirname [info script]] long_drivers.tcl]
proc tree_nets {} {
  lmap net [[ord::get_db_block] getNets] { expr {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch] ? $net : [continue]} }
}

set grown [grow_long_drivers [tree_nets]]
detailed_placement
estimate_parasitics -placement
source $::env(PNR_CLOCK_TREE_EVEN)
set regrown [grow_long_drivers [tree_nets]]
puts "post_cts: $grown drivers of long clock nets grown, $regrown after the tree was evened out"

# SRAM clock: the feed leaves the core clock tree at the node that can reach both ends of the column
# soonest, and runs from there in a spine of buf_16 along each half of the column, one buffer every 250 um
# at most. The last buffer of each half drives that half's end pair, and each other pair takes the spine
# where it passes its channel through a buf_4 of its own. Stages of at most 250 um keep each net short: in
# release 1.2 the last stage of a chain of 400 um stages drove all four channels over 1.8 mm of column. The
# nearer pairs are then brought back to the lead of the latest by delay cells ahead of their buffers, once
# the constraints are read (below). Release 3.0 fed the column from the pad through a trunk to its middle,
# so the end pairs had 0.11 to 0.15 ns of lead where the middle ones had 0.45 to 0.48 ns (run 52, slow
# corner). A feed from the pad along the whole column would take ten stages to its far pair.
set sram_clock [$block findNet lrx_sram_clock]
set pins [lsort -real -index 2 [lmap pin [$sram_clock getITerms] { list $pin {*}[pin_centre $pin] }]]
if {[llength $pins] != 8} { error "post_cts: expected 8 SRAM clock pins, found [llength $pins]" }
set column_x [lindex $pins 0 1]
set pairs {}
foreach {low high} $pins {
  lappend pairs [list [lindex $low 0] [lindex $high 0] [expr {([lindex $low 2] + [lindex $high 2]) / 2.0}]]
}

# The macros and their keep-outs across the column's line, as ranges of y
set blocked {}
set boxes [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]} }]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
}
foreach box $boxes {
  if {$column_x * $dbu < [$box xMin] || $column_x * $dbu > [$box xMax]} continue
  lappend blocked [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
proc on_macro {y} {
  upvar blocked blocked
  foreach range $blocked {
    if {$y > [lindex $range 0] - 5.0 && $y < [lindex $range 1] + 1.0} { return 1 }
  }
  return 0
}

# Tap: a node of the core clock tree with the clock's own sense, between the column's halves and off the
# macros' rows, whose estimated arrival at the farther end of the column is the earliest. A spine stage of buf_16 takes about 0.18 ns at
# the slow corner on placement estimates.
set stage_ns 0.18
set step 240.0
set_propagated_clock [all_clocks]
set end_low [lindex $pairs 0 2]
set end_high [lindex $pairs end 2]
set middle_low [lindex $pairs 1 2]
set middle_high [lindex $pairs 2 2]
set best ""
set front [list [$block findNet $::lrx_sram_root]]
set seen {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
    set pin [sta::db_to_sta_pin [lindex [lmap term [$driver getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }] 0]]
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    lassign [pin_centre [$driver findITerm A]] x y
    if {$rise < $fall && $y > $middle_low && $y < $middle_high && ![on_macro $y]} {
      set reach [expr {abs($x - $column_x) + max(abs($y - $end_low), abs($y - $end_high))}]
      set estimate [expr {$rise + $stage_ns * (1 + ceil($reach / $step))}]
      if {$best eq "" || $estimate < [lindex $best 1]} { set best [list $net $estimate $x $y $rise] }
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
    }
  }
}
if {$best eq ""} { error "post_cts: no node of the core clock tree to feed the SRAMs from" }
lassign $best tap estimate tap_x tap_y tap_arrival
puts "post_cts: SRAM clock from [$tap getName] at ([format %.0f $tap_x], [format %.0f $tap_y]) um,\
  [format %.3f $tap_arrival] ns, the column's ends estimated at [format %.3f $estimate] ns"

# Spine of each half: across to the column at the tap's height, then along it; a buffer that would fall
# on a macro goes back to the macro's near edge, since the legalizer would move it into the next gap and
# leave its net over 250 um
set output [odb::dbNet_create $block lrx_sram_clock_spine0]
clock_buffer lrx_sram_spine0 sg13g2_buf_16 $tap_x $tap_y $tap $output
set ::lrx_sram_feed_nets [list $output]
set ::lrx_sram_pairs {}
set stage 0
set index 0
foreach half [list [lrange $pairs 0 1] [lreverse [lrange $pairs 2 3]]] {
  set end_y [lindex $half 0 2]
  set direction [expr {$end_y > $tap_y ? 1 : -1}]
  set across [expr {abs($column_x - $tap_x)}]
  set length [expr {$across + abs($end_y - $tap_y)}]
  set spine [list [list 0.0 [$block findNet lrx_sram_clock_spine0]]]
  set input [$block findNet lrx_sram_clock_spine0]
  set distance 0.0
  while {$distance < $length} {
    # The halves' first buffers share the net from the tap's buffer, so each takes half of a stage
    set reach [expr {$distance == 0.0 ? $across + max(0.0, $step - $across) / 2 : $distance + $step}]
    set next [expr {min($reach, $length)}]
    if {$next > $across} {
      foreach range [lsort -real -index 0 $blocked] {
        lassign $range low high
        set y [expr {$tap_y + $direction * ($next - $across)}]
        if {$y > $low - 5.0 && $y < $high + 1.0} {
          set next [expr {$across + abs(($direction > 0 ? $low - 5.0 : $high + 1.0) - $tap_y)}]
        }
      }
    }
    if {$next <= $distance + 10.0} { error "post_cts: no room for an SRAM spine buffer past [format %.0f $distance] um" }
    if {$next <= $across} {
      set x [expr {$tap_x + ($column_x - $tap_x) * $next / $across}]
      set y $tap_y
    } else {
      set x $column_x
      set y [expr {$tap_y + $direction * ($next - $across)}]
    }
    incr stage
    set output [odb::dbNet_create $block lrx_sram_clock_spine$stage]
    clock_buffer lrx_sram_spine$stage sg13g2_buf_16 $x $y $input $output
    lappend ::lrx_sram_feed_nets $output
    lappend spine [list $next $output]
    set input $output
    set distance $next
  }

  # The end pair on the half's last net, the other on the spine net that passes its channel
  foreach pair $half {
    lassign $pair low high y
    set banks {}
    foreach pin [list $low $high] {
      regexp {u_bank([0-9]+)} [[$pin getInst] getName] -> bank
      lappend banks $bank
      $pin disconnect
    }
    if {$y == $end_y} {
      $low connect $output
      $high connect $output
      lappend ::lrx_sram_pairs [list lrx_sram_spine$stage $banks]
      continue
    }
    set reach [expr {$across + abs($y - $tap_y)}]
    foreach point $spine {
      if {[lindex $point 0] <= $reach + 1.0} { set pair_tap [lindex $point 1] }
    }
    set pair_net [odb::dbNet_create $block lrx_sram_clock_pair$index]
    $low connect $pair_net
    $high connect $pair_net
    clock_buffer lrx_sram_pair$index sg13g2_buf_4 $column_x $y $pair_tap $pair_net
    lappend ::lrx_sram_feed_nets $pair_net
    lappend ::lrx_sram_pairs [list lrx_sram_pair$index $banks]
    incr index
  }
}
odb::dbNet_destroy $sram_clock
puts "post_cts: SRAM clock through [expr {$stage + 1}] spine buffers and $index pair buffers"
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^lrx_sram_(spine|pair)[0-9]+$} [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# The buffers that take the lanes' reset requests from their gates go back beside the gates, which stand in
# the narrow strip between the lanes and the regions. Each joins the nearest region to the east, since the
# legalizer keeps a cell that joins none out of the regions' areas and had moved them up to 200 um away.
foreach inst [$block getInsts] {
  if {![string match lrx_*_rst_req_n_drive [$inst getName]]} continue
  set gate [[[$inst findITerm A] getNet] getFirstDriverInst]
  lassign [$gate getLocation] x y
  if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
  foreach step {0 1 2 3} {
    set group [tree_region_at [expr {$x + $step * 15 * $dbu}] $y]
    if {$group ne "NULL"} break
  }
  if {$group ne "NULL"} {
    $group addInst $inst
    set x [expr {$x + $step * 15 * $dbu}]
  }
  $inst setLocation $x $y
}
detailed_placement

# Lane clocks straight from their pads
# Each lane clock pin faces its own pad, but the tree builder, which finds no rows between them, led the
# net round the lane through a chain of inverters. Their delay fell on the hold of the lane data inputs.
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lrx_lane"} { lappend lanes $inst }
}
foreach lane $lanes {
  set pin [$lane findITerm lane_clk]
  set net [$pin getNet]
  set chain {}
  while {1} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} break
    if {[$net getITermCount] != 2} { error "post_cts: [$net getName] has other loads than the lane clock" }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] % 2} { error "post_cts: odd inverter chain on [$lane getName] lane_clk" }
  $pin disconnect
  $pin connect $net
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  puts "post_cts: [$lane getName] lane_clk on [$net getName], [llength $chain] inverters removed"
}

# DAC forwarded clock trim
# With the tree built, the DAC data reached the pins 0.7 ns short of the middle of their window at the slow
# corner (setup 0.76 ns, hold 2.10 ns) and 1.4 ns short at the fast one. One more delay gate ahead of the
# drive buffer brings both corners to about 1.4 ns of slack on the nearer side at slow and 0.8 ns at fast.
set drive [$block findInst u_path.u_dac_out.u_clock_forward.u_drive]
set input [$drive findITerm A]
set delayed [$input getNet]
set trimmed [odb::dbNet_create $block u_path.u_dac_out.u_clock_forward.trimmed]
$drive setDoNotTouch 0
$input disconnect
$input connect $trimmed
$drive setDoNotTouch 1
lassign [$drive getLocation] x y
set trim [clock_buffer u_path.u_dac_out.u_clock_forward.u_delay_trim sg13g2_dlygate4sd3_1 \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $delayed $trimmed]
$trim setDoNotTouch 1
detailed_placement

# Wiring rule of the clock nets
# A clock net that spans more than 100 um takes twice the width and three times the spacing of its layer,
# and one of 60 to 100 um three times the spacing alone. The SRAM clock feed takes the wide rule
# throughout. The router keeps the trunks to Metal4 and Metal5 (pre_global_route.tcl), so that the spacing
# costs no detour. Release 2.0 gave every net above the leaves the wide rule, including the few microns
# from a clock gate to its buffer.
# Clock nets and the reset, scan enable and test-mode trees' nets over 150 um take five times the
# spacing. They share Metal4 and Metal5, and with three times the spacing a 174 um run of the spi_sclk
# mux's input beside a test-mode net, and a 391 um ref_clk net beside a scan enable trunk, coupled 0.4
# and 0.6 of their capacitance and stayed over the crosstalk bound with size 16 drivers.
if {[$block findNonDefaultRule lrx_wide] eq "NULL"} {
  create_ndr -name lrx_wide -width *2 -spacing *3
}
if {[$block findNonDefaultRule lrx_spaced3] eq "NULL"} {
  create_ndr -name lrx_spaced3 -spacing *3
}
if {[$block findNonDefaultRule lrx_wide_far] eq "NULL"} {
  create_ndr -name lrx_wide_far -width *2 -spacing *5
}
set ruled [dict create]
foreach net $::lrx_sram_feed_nets {
  dict set ruled [$net getName] lrx_wide
}
foreach net [$block getNets] {
  if {[$net getITermCount] < 2} continue
  set driver [$net getFirstDriverInst]
  set tree [expr {[$net isDoNotTouch] && $driver ne "NULL" && [string match lrx_* [$driver getName]]}]
  if {[$net getSigType] ne "CLOCK" && !$tree} continue
  set span [net_span $net]
  if {$span > 150} {
    dict set ruled [$net getName] lrx_wide_far
  } elseif {$tree || [dict exists $ruled [$net getName]] || $span <= 60} {
    continue
  } else {
    dict set ruled [$net getName] [expr {$span > 100 ? "lrx_wide" : "lrx_spaced3"}]
  }
}
set counts [dict create lrx_wide 0 lrx_spaced3 0 lrx_wide_far 0]
dict for {name rule} $ruled {
  set net [$block findNet $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  assign_ndr -ndr $rule -net $name
  $net setDoNotTouch $held
  dict incr counts $rule
}
puts "post_cts: [dict get $counts lrx_wide_far] nets over 150 um with the wide rule at five times the spacing,\
  [dict get $counts lrx_wide] clock nets with the wide rule, [dict get $counts lrx_spaced3] with the spaced one"

# Port budgets follow the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(LRX_CHIP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# SRAM clock lead
# Every pair's clock pins are brought to one lead over the mean clock of their banks' read registers, at the
# slow corner on placement estimates, by delay cells ahead of the pair's buffer. At 6.667 ns the reads had
# 0.12 to 0.44 ns of slack without lead after the tree, and routing took 0.29 ns more from bank 1's read in
# run 52 (a buf_1 of the repair on one data pin), so a lead of 0.20 ns leaves the read about 0.2 ns after
# such a loss. It is also about the lead of the latest pair with no delay cell, five buf_16 stages from the
# tap, so that every pair can be brought to it. The lead comes off the macros' input setup (3.7 ns of
# slack) and the read registers' hold (1.5 ns at the fast corner), and adds to the macros' input hold.
set sram_lead 0.20
set sram_lead_tolerance 0.05
set ::lrx_sram_leads_library 1
source [file join [file dirname [info script]] sram_leads.tcl]
set trim_cells {dlygate4sd3_1 0.70 dlygate4sd2_1 0.40 dlygate4sd1_1 0.30 buf_1 0.08}
# A pair whose last cell overshot the lead loses that cell and is then left as it stands
set trims 0
set settled {}
for {set round 1} {$round <= 8} {incr round} {
  set leads [dict create]
  foreach row [sram_lead_rows] { dict set leads [lindex $row 0] [lindex $row 3] }
  set changed 0
  foreach pair $::lrx_sram_pairs {
    lassign $pair name banks
    if {$name in $settled} continue
    set lead [expr {([dict get $leads [lindex $banks 0]] + [dict get $leads [lindex $banks 1]]) / 2.0}]
    set excess [expr {$lead - $sram_lead}]
    set buffer [$block findInst $name]
    set buffer_input [$buffer findITerm A]
    set net [$buffer_input getNet]
    set previous [$net getFirstDriverInst]
    set trimmed [expr {[string match lrx_sram_trim* [$previous getName]]}]
    if {$excess > $sram_lead_tolerance} {
      set cell ""
      foreach {master delay} $trim_cells {
        if {$delay <= $excess + $sram_lead_tolerance} {
          set cell $master
          break
        }
      }
      if {$cell eq ""} continue
      set output [odb::dbNet_create $block lrx_sram_clock_trim$trims]
      lassign [pin_centre $buffer_input] x y
      clock_buffer lrx_sram_trim$trims sg13g2_$cell $x $y $net $output
      $buffer setDoNotTouch 0
      $buffer_input disconnect
      $buffer_input connect $output
      $buffer setDoNotTouch 1
      incr trims
      incr changed
    } elseif {$excess < -$sram_lead_tolerance && $trimmed} {
      set input [[$previous findITerm A] getNet]
      $buffer setDoNotTouch 0
      $buffer_input disconnect
      $buffer_input connect $input
      $buffer setDoNotTouch 1
      odb::dbInst_destroy $previous
      odb::dbNet_destroy $net
      lappend settled $name
      incr changed
    }
  }
  if {!$changed} break
  detailed_placement
  estimate_parasitics -placement
}
foreach inst [$block getInsts] {
  if {[string match lrx_sram_trim* [$inst getName]]} { set_dont_touch [$inst getName] }
}
puts [sram_lead_report "post_cts: SRAM lead"]
foreach pair $::lrx_sram_pairs {
  set cells {}
  set net [[[$block findInst [lindex $pair 0]] findITerm A] getNet]
  while {[string match lrx_sram_trim* [[$net getFirstDriverInst] getName]]} {
    set driver [$net getFirstDriverInst]
    lappend cells [[$driver getMaster] getName]
    set net [[$driver findITerm A] getNet]
  }
  puts "post_cts: [lindex $pair 0] (banks [join [lindex $pair 1] {, }]) behind [expr {[llength $cells] ? [join $cells {, }] : {no delay cell}}]"
}

repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
