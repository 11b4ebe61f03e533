# Checks of a placed level: constraints that match nothing, timing set-up, supplies, and the run's figures

read_db $::env(LRX_ODB)
define_corners slow fast
foreach lib $::env(LRX_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LRX_FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set report [open $::env(LRX_REPORT) w]
set failures 0

# Spare cells stay out of the timing set-up and scan checks, because their inputs are tied off until an ECO
# uses them, so a spare flop has no clock and joins no chain.
set spare_cells lrx_spare*

proc fail {message} {
  global report failures
  puts "check: $message"
  puts $report "fail $message"
  incr failures
}

# Constraints, with every query required to match
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename $query ::unchecked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc $::env(LRX_SDC)
foreach query $queries {
  rename $query ""
  rename ::unchecked_$query $query
}

# Timing set-up: unconstrained endpoints, missing port delays, unclocked registers, loops
estimate_parasitics -placement
set setup_file $::env(LRX_REPORT).setup
check_setup -verbose > $setup_file
set handle [open $setup_file]
set gaps [string trim [read $handle]]
close $handle

# A forwarded clock's own output port carries a generated clock and no output delay; any other gap fails
set forwarded {}
foreach clock [all_clocks] {
  if {[$clock is_generated]} {
    foreach source [$clock sources] { lappend forwarded [get_full_name $source] }
  }
}
set open_items {}
foreach line [split $gaps "\n"] {
  if {[string match "Warning:*" $line]} continue
  set name [string trim $line]
  if {$name ne "" && $name ni $forwarded && ![string match $spare_cells $name]} { lappend open_items $name }
}
if {[llength $open_items] || ($gaps ne "" && ![llength $forwarded])} {
  fail "timing set-up has gaps: [lrange $open_items 0 9], see $setup_file"
  puts $gaps
}

# Supplies: every supply pin of every instance on VDD or VSS
set block [ord::get_db_block]
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} { puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
    }
  }
}
if {$open_supplies > 0} {
  fail "$open_supplies supply pins unconnected"
}

# Supplies in metal: the grid joined up, and once cells sit on rows, every cell on it
set grid_scope [expr {$::env(LRX_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    fail "$net grid not connected: $message"
  }
}

# Placement legality, once cells are legalized; macros alone are held by the floorplan check before that
if {$::env(LRX_LEGAL)} {
  if {[catch {check_placement -verbose} message]} {
    fail "illegal placement: $message"
  }
}

# Scan enable: one source, through buffers and pairs of inverters, to every scan flop and every clock
# gate's test enable
proc enable_source {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_inv_*" $master]} {
      incr inversions
    } elseif {![string match "sg13g2_buf_*" $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL"} { return "NULL" }
  return "[$net getName] inverted [expr {$inversions % 2}]"
}
set flop_sources {}
set gate_sources {}
set gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match $spare_cells [$inst getName]]} continue
  if {[string match "sg13g2_sdf*" $name]} {
    dict incr flop_sources [enable_source [[$inst findITerm SCE] getNet]]
  } elseif {$name eq "sg13g2_slgcp_1"} {
    incr gates
    dict incr gate_sources [enable_source [[$inst findITerm SCE] getNet]]
  }
}
set shut 0
dict for {source count} $gate_sources {
  if {![dict exists $flop_sources $source]} { incr shut $count }
}
puts $report "scan_enable_roots [dict size $flop_sources]"
puts $report "clock_gates $gates"
puts $report "clock_gates_shut $shut"

# Figures for the run table
set flops 0
set plain 0
set spares 0
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isPad] || [string match "sg13g2_Filler*" $name] || [string match "bondpad*" $name] || $name eq "sg13g2_Corner"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match $spare_cells [$inst getName]]} {
    incr spares
  } elseif {[string match "sg13g2_sdf*" $name]} {
    incr flops
  }
  if {[string match "sg13g2_df*" $name]} { incr plain }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report "cells $cells"
puts $report "area_um2 [format %.0f $area]"
puts $report "core_area_um2 [format %.0f $core_area]"
puts $report "scan_flops $flops"
puts $report "plain_flops $plain"
puts $report "spare_cells $spares"

# Setup at the slow corner by endpoint; outputs against a forwarded clock are counted apart, because with
# ideal clocks the forwarded clock lacks its own delay until the tree is built
set worst ""
set total 0.0
set forwarded_worst ""
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
  set slack [expr {[$path slack] * 1e9}]
  set clock [$path target_clk]
  if {$clock ne "NULL" && [$clock is_generated]} {
    if {$forwarded_worst eq "" || $slack < $forwarded_worst} { set forwarded_worst $slack }
    continue
  }
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  if {$slack < 0} { set total [expr {$total + $slack}] }
}
if {$worst eq ""} {
  fail "no timed endpoint"
  set worst 0.0
}
puts $report "setup_wns_ns [format %.3f $worst]"
puts $report "setup_tns_ns [format %.3f $total]"
if {$forwarded_worst ne ""} {
  puts $report "forwarded_wns_ns [format %.3f $forwarded_worst]"
}
puts $report "hold_wns_ns [format %.3f [sta::worst_slack -min -corner fast]]"
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded > $::env(LRX_REPORT).paths

write_def $::env(LRX_DEF)
close $report
puts "check: $failures failures"
if {$failures} {
  exit 1
}
