# Transition on the scan enable and test-mode select trees of the routed chip, against the constraints'
# data-path max transition, at one corner
#
# The functional constraints hold scan_en and test_mode by case analysis, so data-slew, which follows the
# clocks' data, never sees their trees. Here the case analysis on the two ports is taken off, and every pin
# of each port's tree (the pad, then buffers and inverters onwards, to the first pin of any other cell) is
# read at the corner's worst slew. The net between the port and its pad faces the board and is left out, as
# data-slew leaves it out. The limit is the one that data-slew reads; LRX_SLEW_LIMIT may replace it.

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

set sdc [open $::env(LRX_SDC)]
set found [regexp -line {^set_max_transition\s+-data_path\s+([0-9.]+)\s} [read $sdc] -> limit]
close $sdc
if {!$found} {
  puts "tree_slew: FAIL, no data-path set_max_transition in $::env(LRX_SDC)"
  exit 1
}
if {$::env(LRX_SLEW_LIMIT) ne ""} {
  set limit $::env(LRX_SLEW_LIMIT)
}

set block [ord::get_db_block]

proc pass_through {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || [string match sg13g2_IOPadIn* $master]}
}

# A port's tree: its net, and each net behind a pad, buffer or inverter that a net of the tree feeds
proc tree_nets {net} {
  set nets [list $net]
  set seen [dict create [$net getName] 1]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach iterm [[lindex $nets $i] getITerms] {
      if {![$iterm isInputSignal] || ![pass_through $iterm]} continue
      foreach output [[$iterm getInst] getITerms] {
        set next [$output getNet]
        if {![$output isOutputSignal] || $next eq "NULL"} continue
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend nets $next
      }
    }
  }
  return $nets
}

set tag "lrx_chip $::env(LRX_CORNER)"
set report [open $::env(LRX_REPORT) w]
set status 0
foreach port $::env(LRX_TREE_PORTS) {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "tree_slew: FAIL, no port $port"
    exit 1
  }
  unset_case_analysis [get_ports $port]
  set nets [lrange [tree_nets [$bterm getNet]] 1 end]
  set pins 0
  set worst 0.0
  set worst_pin ""
  set over {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set pin [sta::db_to_sta_pin $iterm]
      set slew [get_property $pin slew_max]
      if {$slew eq "" || ![string is double -strict $slew]} {
        puts "tree_slew: FAIL, no slew at [get_full_name $pin]"
        exit 1
      }
      incr pins
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$iterm ne "NULL" && [$iterm isInputSignal] && $slew > $limit} {
        lappend over [list [get_full_name $pin] $slew]
      }
    }
  }
  # A tree whose pins all read no transition was not timed
  if {$pins == 0 || $worst <= 0.0} {
    puts "tree_slew: FAIL $tag $port, no transition read on its tree ([llength $nets] nets, $pins pins)"
    set status 1
    continue
  }
  puts $report "$tag $port nets [llength $nets] pins $pins"
  puts $report "$tag $port worst_slew_ns [format %.3f $worst] $worst_pin"
  puts $report "$tag $port pins_over_limit [llength $over] (limit [format %.3f $limit] ns)"
  foreach row [lsort -real -decreasing -index 1 $over] {
    puts $report "  [format %.3f [lindex $row 1]]  [lindex $row 0]"
  }
  set verdict [expr {[llength $over] == 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set status 1 }
  puts "tree_slew: $verdict $tag $port, [llength $over] of $pins pins on [llength $nets] nets over\
    [format %.3f $limit] ns, worst [format %.3f $worst] ns at $worst_pin"
}
close $report
exit $status
