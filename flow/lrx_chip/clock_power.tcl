# Clock network power of a chip stage at the typical corner, on placement estimates and the timer's own
# activity (clocks toggle every cycle, gated clocks as their enables let them)

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_power

# Sums by class: clock gates, tree cells (buffers and inverters on a clock), registers
set corner [sta::cmd_corner]
set masters [dict create]
set sums [dict create]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  set class ""
  if {$master eq $::env(LRX_CLOCK_GATE_CELL)} {
    set class gates
  } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} {
    set output [get_pins -quiet [get_full_name $inst]/[expr {[string match sg13g2_buf_* $master] ? "X" : "Y"}]]
    if {[llength $output] && [llength [get_property $output clocks]]} { set class tree }
  } elseif {[regexp {^sg13g2_(s?df|dl[lh])} $master]} {
    set class registers
  }
  if {$class eq ""} continue
  lassign [sta::instance_power $inst $corner] internal switching leakage total
  dict update sums $class entry {
    lassign [expr {[info exists entry] ? $entry : {0 0.0 0.0 0.0}}] count sum_internal sum_switching sum_total
    set entry [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_total + $total}]]
  }
  dict set masters $class $master [expr {[dict exists $masters $class $master] ? [dict get $masters $class $master] + $total : $total}]
}

set report [open $::env(LRX_REPORT) w]
foreach class {gates tree registers} {
  if {![dict exists $sums $class]} { error "clock_power: no $class found" }
  lassign [dict get $sums $class] count internal switching total
  set line [format "clock_power: %-9s %6d cells  internal %.3f mW  switching %.3f mW  total %.3f mW" \
    $class $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
  puts $line
  puts $report $line
  dict for {master power} [dict get $masters $class] {
    puts $report [format "  %-18s %.3f mW" $master [expr {$power * 1e3}]]
  }
}
set network [expr {([lindex [dict get $sums gates] 3] + [lindex [dict get $sums tree] 3]) * 1e3}]
if {$network <= 0} { error "clock_power: no power on the clock network" }
puts [format "clock_power: network (gates and tree) %.3f mW" $network]
puts $report [format "network %.3f mW" $network]
close $report
