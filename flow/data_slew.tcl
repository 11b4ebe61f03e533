# Slew of the data nets of a routed level against the constraints' max transition, at one corner and mode

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]

# Parasitics: a given SPEF, or the flow's extraction, which timing sees only once read back
set spef $::env(LRX_SPEF)
if {$spef eq ""} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  set spef [file rootname $::env(LRX_REPORT)].spef
  write_spef $spef
}
read_spef $spef

# Limit and its clocks: the constraints' data-path transition, whose value LRX_SLEW_LIMIT may replace
set sdc [open $::env(LRX_SDC)]
set found [regexp -line {^set_max_transition\s+-data_path\s+([0-9.]+)\s+(\[.*\])\s*$} [read $sdc] -> limit clocks]
close $sdc
if {!$found} {
  puts "data_slew: FAIL, no data-path set_max_transition in $::env(LRX_SDC)"
  exit 1
}
set limited [lmap clock [subst $clocks] { get_name $clock }]
if {$::env(LRX_SLEW_LIMIT) ne ""} {
  set limit $::env(LRX_SLEW_LIMIT)
}

# Data nets: every net with a standard cell or macro pin on it that is not on a clock network and carries
# data of a limited clock. Nets between pads, bond pads and ports face the board and are left out.
proc on_die {iterm} {
  set type [[[$iterm getInst] getMaster] getType]
  expr {[string match CORE* $type] || [string match BLOCK* $type]}
}

set nets 0
set over {}
set worst 0.0
set worst_pin ""
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set die 0
  foreach iterm [$net getITerms] {
    if {[on_die $iterm]} {
      set die 1
      break
    }
  }
  if {!$die} continue
  set sta_net [sta::db_net_to_sta $net]
  set pins [get_pins -quiet -of_objects $sta_net]
  foreach port [get_ports -quiet -of_objects $sta_net] {
    lappend pins [sta::get_port_pin $port]
  }
  set clock 0
  set slew -1.0
  set slew_pin ""
  foreach pin $pins {
    if {[sta::is_clock $pin]} {
      set clock 1
      break
    }
    set data 0
    foreach domain [get_property $pin clock_domains] {
      if {[get_name $domain] in $limited} {
        set data 1
      }
    }
    if {!$data} continue
    set pin_slew [get_property $pin slew_max]
    if {$pin_slew > $slew} {
      set slew $pin_slew
      set slew_pin [get_full_name $pin]
    }
  }
  if {$clock || $slew_pin eq ""} continue
  incr nets
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $slew_pin
  }
  if {$slew > $limit} {
    lappend over [list [$net getName] $slew_pin $slew]
  }
}

# Report: the worst net, then every net over the limit, slowest first
set tag "$::env(LRX_LEVEL) $::env(LRX_MODE) $::env(LRX_CORNER)"
set report [open $::env(LRX_REPORT) w]
puts $report "$tag data_nets [format %d $nets]"
puts $report "$tag limit_ns [format %.3f $limit] on [join $limited]"
puts $report "$tag worst_slew_ns [format %.3f $worst] $worst_pin"
puts $report "$tag nets_over_limit [llength $over]"
foreach row [lsort -real -decreasing -index 2 $over] {
  lassign $row name pin slew
  puts $report "  [format %.3f $slew]  $pin  ($name)"
}
close $report

set verdict [expr {$nets > 0 && [llength $over] == 0 ? "PASS" : "FAIL"}]
puts "data_slew: $verdict $tag, [llength $over] of $nets data nets over [format %.3f $limit] ns,\
  worst [format %.3f $worst] ns at $worst_pin"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
