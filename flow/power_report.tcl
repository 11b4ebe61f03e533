# Power of a layout over the workload's activity at the typical corner, one row an instance

foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}

# A DEF with its LEFs stands in for the database where another program reads the layout
if {[info exists ::env(LRX_DEF)]} {
  foreach lef $::env(LRX_LEFS) {
    read_lef $lef
  }
  read_def $::env(LRX_DEF)
} else {
  read_db $::env(LRX_ODB)
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Loads and drivers from the functional constraints. The clocks are then taken out, since a defined clock
# gives its own activity to every pin of its network and would run the gated branches at the full rate.
read_sdc $::env(LRX_SDC)
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  } else {
    delete_clock $clock
  }
}

# Parasitics: the routed database's extraction, or the placement's estimate
set parasitics $::env(LRX_PARASITICS)
if {[string match *.spef $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -$parasitics
}

# The simulator's SAIF holds nets, not cell pins, so each net's activity is set on every pin of the net.
# Densities are given per ns, the command unit of time.
set_cmd_units -time ns
set nets [dict create]
foreach net [get_nets *] {
  dict set nets [get_full_name $net] $net
}
set scope [split $::env(LRX_SCOPE) /]
set path {}
set in_nets 0
set annotated 0
set stream [open $::env(LRX_SAIF)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE (\d+) ?ps\)$} $line -> timescale]} {
    continue
  }
  if {![info exists window_ns] && [info exists duration] && [info exists timescale]} {
    set window_ns [expr {$duration * $timescale * 1e-3}]
  }
  if {[regexp {^\(INSTANCE (.*)$} $line -> instance]} {
    lappend path [regsub -all {\\(.)} $instance {\1}]
  } elseif {$line eq "(NET"} {
    set in_nets 1
  } elseif {$line eq ")"} {
    if {$in_nets} {
      set in_nets 0
    } else {
      set path [lrange $path 0 end-1]
    }
  } elseif {$in_nets && $path eq $scope} {
    if {![info exists window_ns]} {
      puts "power_report: FAIL, no duration and time scale ahead of the nets in $::env(LRX_SAIF)"
      exit 1
    }
    if {![regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).* \(TC (\d+)\)\)$} $line -> name low high toggles]} {
      puts "power_report: FAIL, unparsed SAIF line: $line"
      exit 1
    }
    set name [regsub -all {\\(.)} $name {\1}]
    if {[dict exists $nets $name]} {
      set_power_activity -pins [get_pins -of_objects [dict get $nets $name]] \
        -density [expr {$toggles / $window_ns}] -duty [expr {double($high) / max($low + $high, 1)}]
      incr annotated
    }
  }
}
close $stream
puts "power_report: $annotated nets annotated from $::env(LRX_SAIF)"
if {!$annotated} {
  puts "power_report: FAIL, no net of scope $::env(LRX_SCOPE) found"
  exit 1
}

# Instance table in sign-off's columns, and the pins whose activity is not the simulation's
set table [open $::env(LRX_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set missing {}
foreach inst [sta::network_leaf_instances] {
  puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] \
    {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missing [get_full_name $pin]
    }
  }
}
close $table

# Totals for the breakdown's check, in mW: the design, its macros and its pads. With no clock defined the
# timer's clock network group stays empty, so it is not written.
set totals [sta::design_power [sta::cmd_scene]]
set summary [open $::env(LRX_SUMMARY) w]
puts $summary [format {{"figures": {"design_power_mw": %.6f, "macro_power_mw": %.6f, "pad_power_mw": %.6f}, "pins": %d, "pins_without_activity": %d}} \
  [expr {[lindex $totals 3] * 1e3}] [expr {[lindex $totals 19] * 1e3}] [expr {[lindex $totals 23] * 1e3}] \
  $pins [llength $missing]]
close $summary

puts "power_report: [format %.3f [expr {[lindex $totals 3] * 1e3}]] mW, $pins pins, [llength $missing] without the workload's activity"
foreach pin [lrange $missing 0 19] {
  puts "power_report: no activity on $pin"
}

# Sign-off's power check needs the activity of 95% of the pins
if {[llength $missing] > 0.05 * $pins} {
  puts "power_report: FAIL, fewer than 95% of the pins have the workload's activity"
  exit 1
}
