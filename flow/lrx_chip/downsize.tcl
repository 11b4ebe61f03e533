# Downsizing on the routed chip: cells on paths with slack take the next smaller size of their function,
# and the nets at their pins are routed again

read_db $::env(LRX_ODB)
define_corners slow fast
foreach lib $::env(LRX_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LRX_FAST_LIBS) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(LRX_SPEF_SLOW)
read_spef -corner fast $::env(LRX_SPEF_FAST)

set block [ord::get_db_block]
set setup_keep $::env(LRX_DOWNSIZE_SETUP)
set hold_keep $::env(LRX_DOWNSIZE_HOLD)
set slew_limit $::env(LRX_DOWNSIZE_SLEW)
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

proc signal_pins {inst} {
  lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
  }
}

# The next smaller size of the same function with the same pins, or ""
proc smaller {master} {
  if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> function size]} { return "" }
  set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
  foreach candidate {8 4 2 1} {
    if {$candidate >= $size} continue
    set other [[ord::get_db] findMaster ${function}_$candidate]
    if {$other eq "NULL"} continue
    if {[lsort [lmap mterm [$other getMTerms] { $mterm getName }]] ne $pins} continue
    return $other
  }
  return ""
}

proc cell_slacks {inst} {
  set setup 1e9
  set hold 1e9
  foreach iterm [signal_pins $inst] {
    set pin [sta::db_to_sta_pin $iterm]
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

# Pins whose slew passes the limit, with their slew
proc slow_pins {limit} {
  set pins [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [signal_pins $inst] {
      set slew [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$slew > $limit} { dict set pins "[$inst getName]/[[$iterm getMTerm] getName]" $slew }
    }
  }
  return $pins
}

proc net_slew {iterm} {
  set worst 0
  foreach pin [[$iterm getNet] getITerms] {
    set worst [expr {max($worst, [get_property [sta::db_to_sta_pin $pin] slew_max])}]
  }
  return $worst
}

# Cells left out
# Clock cells and the drivers of every net that the crosstalk check covers (clock, clear, scan enable and
# test mode), since a weaker driver holds such a net worse. The cells with any other pin on such a net are
# left out too, since rerouting it at a moved pin would route the whole net again, and that leaves out
# every register (scan enable). Also left out: the port registers, whose timing the port budgets fix; cells
# under dont_touch, which include the forwarded clocks' cells; the spare cells; and the cells on or beside
# nets already over the transition aim (below).
source [file join [file dirname [info script]] .. net_classes.tcl]
net_classes
set left [dict create]
dict for {name classes} $::classes {
  foreach iterm [[$block findNet $name] getITerms] {
    dict set left [[$iterm getInst] getName] 1
  }
}
foreach inst [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells]] {
  dict set left [get_full_name $inst] 1
}

# Boxes round the nets already over the aim, 10 um wider: the router may take such a net up again to make
# room for a moved pin nearby, which only lengthens it. The nets that broke a limit in an earlier attempt
# (LRX_CLEAR) are kept clear the same way.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set clear [dict create]
if {[file exists $::env(LRX_CLEAR)]} {
  set handle [open $::env(LRX_CLEAR)]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} { dict set clear $name 1 }
  }
  close $handle
}
set slow_boxes {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] < 2} continue
  set over [dict exists $clear [$net getName]]
  foreach iterm [$net getITerms] {
    if {$over} break
    if {[get_property [sta::db_to_sta_pin $iterm] slew_max] > $slew_limit} { set over 1 }
  }
  if {!$over} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lappend slow_boxes [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
}

proc near_slow_net {inst} {
  set box [$inst getBBox]
  foreach slow $::slow_boxes {
    lassign $slow x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { return 1 }
  }
  return 0
}

set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $left $name] || [$inst isDoNotTouch] || [string match lrx_spare* $name]} continue
  set output [output_of $inst]
  if {$output eq "" || [smaller [$inst getMaster]] eq ""} continue
  if {[near_slow_net $inst]} continue
  lappend candidates $inst
}
puts "downsize: [llength $candidates] candidates, [dict size $left] cells left out, [llength $slow_boxes] nets kept clear (over [format %.2f $slew_limit] ns, or [dict size $clear] named)"

# Rounds of one size step each
# Every candidate with slack to spare takes the next smaller size. A swap is taken back where a path through
# the cell then keeps less than LRX_DOWNSIZE_SETUP of setup slack or less hold slack than before (or
# LRX_DOWNSIZE_HOLD), where its net's slew passes LRX_DOWNSIZE_SLEW at either corner, or where its pins
# break a capacitance or fanout limit. Checks repeat until no swap is taken back, since one swap can slow
# a path that another shares.
set original [dict create]
set hold_before [dict create]
set slow_before [slow_pins $slew_limit]
foreach round {1 2 3} {
  set swapped {}
  foreach inst $candidates {
    lassign [cell_slacks $inst] setup hold
    if {$setup < $setup_keep + 0.1} continue
    set next [smaller [$inst getMaster]]
    if {$next eq ""} continue
    if {![dict exists $original [$inst getName]]} {
      dict set original [$inst getName] [[$inst getMaster] getName]
      dict set hold_before [$inst getName] $hold
    }
    dict set previous [$inst getName] [$inst getMaster]
    $inst swapMaster $next
    lappend swapped $inst
  }
  set undone 0
  while {[llength $swapped]} {
    set limits [dict create]
    sta::redirect_string_begin
    report_check_types -max_capacitance -max_fanout -violators
    foreach line [split [sta::redirect_string_end] "\n"] {
      if {[regexp {^(\S+)/\S+\s} $line -> owner]} { dict set limits $owner 1 }
    }
    # A swap also slows the edges of the cells behind it, so a pin over the limit that got worse takes back
    # the swaps up to three cells ahead of it
    set behind [dict create]
    dict for {pin slew} [slow_pins $slew_limit] {
      if {[dict exists $slow_before $pin] && $slew <= [dict get $slow_before $pin] + 1e-4} continue
      foreach cell [get_fanin -to [sta::find_pin $pin] -flat -levels 3 -only_cells] {
        dict set behind [get_full_name $cell] 1
      }
    }
    set back {}
    foreach inst $swapped {
      lassign [cell_slacks $inst] setup hold
      set name [$inst getName]
      if {$setup < $setup_keep || $hold < min([dict get $hold_before $name], $hold_keep)
          || [net_slew [output_of $inst]] > $slew_limit || [dict exists $limits $name] || [dict exists $behind $name]} {
        lappend back $inst
      }
    }
    if {![llength $back]} break
    foreach inst $back {
      $inst swapMaster [dict get $previous [$inst getName]]
      if {[[$inst getMaster] getName] eq [dict get $original [$inst getName]]} {
        dict unset original [$inst getName]
      }
    }
    set swapped [lmap inst $swapped { expr {$inst in $back ? [continue] : $inst} }]
    incr undone [llength $back]
  }
  puts "downsize: round $round, [llength $swapped] cells one size smaller, $undone swaps taken back"
  if {![llength $swapped]} break
}

set end_setup [sta::worst_slack -max]
set end_hold [sta::worst_slack -min]
puts [format "downsize: worst setup %.3f to %.3f ns, worst hold %.3f to %.3f ns on the routed extraction" \
  $start_setup $end_setup $start_hold $end_hold]
if {$end_setup < min($start_setup, $setup_keep) || $end_hold < min($start_hold, $hold_keep)} {
  error "downsize: the swaps cost setup or hold slack beyond the stage's limits"
}

# Swap list
set report [open $::env(LRX_REPORT) w]
set counts [dict create]
dict for {name from} $original {
  set to [[[$block findInst $name] getMaster] getName]
  puts $report "$name\t$from\t$to"
  dict incr counts "$from $to"
}
close $report
dict for {pair count} $counts {
  puts "downsize: $count x [join $pair { to }]"
}
puts "downsize: [dict size $original] cells downsized"

# The nets at the swapped cells' pins are routed again
# A smaller cell keeps its origin, so its pins move and the space on its right is filled again.
set touched [dict create]
dict for {name from} $original {
  foreach iterm [signal_pins [$block findInst $name]] {
    dict set touched [[$iterm getNet] getName] 1
  }
}
set_routing_layers -signal $::env(LRX_DOWNSIZE_LAYERS)
global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
filler_placement $::env(FILL_CELLS)
global_route -end_incremental -allow_congestion
lassign [split $::env(LRX_DOWNSIZE_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top

set open 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} { incr open }
}
if {$open} { error "downsize: $open nets at swapped cells have no wire after routing" }
puts "downsize: [dict size $touched] nets routed again"

write_db $::env(LRX_OUT_ODB)
write_def $::env(LRX_OUT_DEF)
