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

# SRAM clock: a chain of buf_16 from the root net to the column's middle, a chain of buf_16 from there along
# each half of the column, and one buf_4 in each pair's channel for its two clock pins. The SRAMs are clocked ahead of the
# tree's registers, which covers their hold at the bank input registers and leaves the read path the time
# that it gains. Stages of at most 250 um keep each net short: in release 1.2 the last stage of a chain of
# 400 um stages drove all four channels over 1.8 mm of column.
set root [$block findNet $::lrx_sram_root]
set sram_clock [$block findNet lrx_sram_clock]
set pins [lsort -real -index 2 [lmap pin [$sram_clock getITerms] { list $pin {*}[pin_centre $pin] }]]
if {[llength $pins] != 8} { error "post_cts: expected 8 SRAM clock pins, found [llength $pins]" }
set column_x [lindex $pins 0 1]
set pairs {}
foreach {low high} $pins {
  lappend pairs [list [lindex $low 0] [lindex $high 0] [expr {([lindex $low 2] + [lindex $high 2]) / 2.0}]]
}
set middle_y [expr {([lindex $pairs 1 2] + [lindex $pairs 2 2]) / 2.0}]

set pad_pin [[$block findInst u_pads.u_pad_core_clk] findITerm p2c]
lassign [pin_centre $pad_pin] start_x start_y
set core [$block getCoreArea]
set start_y [expr {max($start_y, [$core yMin] / double($dbu) + 10.0)}]
set length [expr {abs($column_x - $start_x) + abs($middle_y - $start_y)}]
set stages [expr {max(1, int(ceil($length / 250.0)))}]

set ::lrx_sram_feed_nets [list $root]
set input $root
for {set stage 0} {$stage < $stages} {incr stage} {
  set share [expr {double($stage + 1) / $stages}]
  set x [expr {$start_x + ($column_x - $start_x) * $share}]
  set y [expr {$start_y + ($middle_y - $start_y) * $share}]
  set output [odb::dbNet_create $block lrx_sram_clock_trunk$stage]
  clock_buffer lrx_sram_trunk$stage sg13g2_buf_16 $x $y $input $output
  lappend ::lrx_sram_feed_nets $output
  set input $output
}
# Each half: a chain from the middle toward its far pair, a buffer every 250 um at most and one at each
# pair's channel, which feeds that pair's buffer
set index 0
set chain_buffers 0
foreach half {0 1} {
  set half_pairs [lrange $pairs [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_pairs [lsort -real -index 2 -increasing [lmap pair $half_pairs { list {*}$pair [expr {abs([lindex $pair 2] - $middle_y)}] }]]
  set half_pairs [lsort -real -index 3 $half_pairs]
  set chain_input $input
  set chain_y $middle_y
  foreach pair $half_pairs {
    lassign $pair low high y
    set steps [expr {max(1, int(ceil(abs($y - $chain_y) / 250.0)))}]
    for {set step 1} {$step <= $steps} {incr step} {
      set point_y [expr {$chain_y + ($y - $chain_y) * $step / double($steps)}]
      set chain_net [odb::dbNet_create $block lrx_sram_clock_chain$chain_buffers]
      clock_buffer lrx_sram_chain$chain_buffers sg13g2_buf_16 $column_x $point_y $chain_input $chain_net
      lappend ::lrx_sram_feed_nets $chain_net
      set chain_input $chain_net
      incr chain_buffers
    }
    set chain_y $y
    set output [odb::dbNet_create $block lrx_sram_clock_pair$index]
    $low disconnect
    $high disconnect
    $low connect $output
    $high connect $output
    clock_buffer lrx_sram_pair$index sg13g2_buf_4 $column_x $y $chain_input $output
    lappend ::lrx_sram_feed_nets $output
    incr index
  }
}
odb::dbNet_destroy $sram_clock
puts "post_cts: SRAM clock through $stages trunk buffers, $chain_buffers chain buffers and 4 pair buffers"
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^lrx_sram_(trunk|chain|pair)[0-9]+$} [$inst getName]]} {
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
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
