# Limits of the chip before and after downsizing, one mode and corner a session, on a new extraction: setup
# and hold, every transition, capacitance and fanout violator, and the slew at the swapped cells' nets

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

set figures [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min]]
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set text [sta::redirect_string_end]
set kind ""
set violators [dict create]
foreach line [split $text "\n"] {
  if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} continue
  if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)} $line -> pin limit value slack]} {
    dict set violators "$kind $pin" $slack
  } elseif {[regexp {VIOLATED} $line]} {
    error "downsize_check: unparsed line '$line'"
  }
}

set tag "$::env(LRX_MODE) $::env(LRX_CORNER)"
set out [open $::env(LRX_OUT) w]
dict for {name value} $figures {
  puts $out "figure $name $value"
}
dict for {key slack} $violators {
  puts $out "violator $key $slack"
}
close $out
puts [format "downsize_check: %s setup %.3f ns, hold %.3f ns, %d limit violators" $tag \
  [dict get $figures setup] [dict get $figures hold] [dict size $violators]]

# Against the routed chip before the stage: setup and hold at or above zero, and no violator that was not
# there before or got worse. The functional constraints hold only core_clk's and the lanes' data paths to
# the transition limit, so every net at a swapped cell's pins is held to LRX_SLEW_LIMIT here too, whatever
# its clock.
if {$::env(LRX_BASELINE) ne ""} {
  set before [dict create]
  set handle [open $::env(LRX_BASELINE)]
  foreach line [split [read $handle] "\n"] {
    if {[llength $line] == 4 && [lindex $line 0] eq "violator"} {
      dict set before "[lindex $line 1] [lindex $line 2]" [lindex $line 3]
    }
  }
  close $handle
  set broken {}
  foreach name {setup hold} {
    if {[dict get $figures $name] < 0} { lappend broken "$name [format %.3f [dict get $figures $name]] ns" }
  }
  dict for {key slack} $violators {
    if {![dict exists $before $key] || $slack < [dict get $before $key] - 1e-4} { lappend broken "$key $slack" }
  }
  set block [ord::get_db_block]
  set handle [open $::env(LRX_SWAPS)]
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    set inst [$block findInst [lindex [split $line "\t"] 0]]
    if {$inst eq "NULL"} { error "downsize_check: no cell [lindex [split $line "\t"] 0]" }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      foreach pin [[$iterm getNet] getITerms] {
        set slew [get_property [sta::db_to_sta_pin $pin] slew_max]
        if {$slew > $::env(LRX_SLEW_LIMIT)} {
          lappend broken "slew at a swapped cell's net [[$pin getInst] getName]/[[$pin getMTerm] getName] [format %.3f $slew] ns"
        }
      }
    }
  }
  close $handle
  if {[llength $broken]} {
    puts "downsize_check: $tag FAIL, [llength $broken] limits broken: [join [lrange $broken 0 9] {, }]"
    # The nets of the broken pins, for the next attempt to keep clear of
    set handle [open $::env(LRX_BROKEN) a]
    foreach item $broken {
      set pin [sta::find_pin [lindex $item 1]]
      if {$pin ne "" && [set net [$pin net]] ne ""} { puts $handle [get_full_name $net] }
    }
    close $handle
    exit 1
  }
  puts "downsize_check: $tag PASS"
}
