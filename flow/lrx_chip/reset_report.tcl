# Reset trees of the chip at one corner: pins, buffers passed, insertion, recovery and removal

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]

if {$::env(LRX_PARASITICS) eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  # The timer takes extracted parasitics only from a SPEF file
  write_spef $::env(LRX_REPORT).spef
  read_spef $::env(LRX_REPORT).spef
} else {
  estimate_parasitics -$::env(LRX_PARASITICS)
}

# Sink pins behind the buffers of a net, each with the number of buffers passed
proc reset_sinks {net depth} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[reset_sinks [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    } else {
      lappend sinks [list $iterm $depth]
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set selects {}
foreach inst [$block getInsts] {
  if {[string match *_reset_sync.u_select [$inst getName]]} { lappend selects $inst }
}
if {[llength $selects] == 0} { error "reset_report: no reset synchronizer found" }

set report [open $::env(LRX_REPORT) w]
foreach select $selects {
  regexp {u_([a-z_]+)_reset_sync} [$select getName] -> domain
  set output [[$select findITerm X] getNet]
  set root [get_pins [$select getName]/X]
  set start_max [get_property $root arrival_max_rise]
  set start_min [get_property $root arrival_min_rise]
  set sinks [reset_sinks $output 0]
  set depths [lmap sink $sinks { lindex $sink 1 }]
  set latest -1e9
  set earliest 1e9
  set recovery 1e9
  set removal 1e9
  set regions {}
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set inst [$iterm getInst]
    set group [$inst getGroup]
    dict incr regions [expr {$group eq "NULL" ? "other" : [$group getName]}]
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
    if {[[$iterm getMTerm] getName] ne "RESET_B"} continue
    set recovery [expr {min($recovery, [get_property $pin slack_max_rise])}]
    set removal [expr {min($removal, [get_property $pin slack_min_rise])}]
  }
  set line [format "%s %s pins %d buffers %d-%d insertion_ns %.3f-%.3f recovery_ns %.3f removal_ns %.3f regions {%s}" \
    $::env(LRX_CORNER) $domain [llength $sinks] [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
    [expr {$earliest - $start_min}] [expr {$latest - $start_max}] $recovery $removal $regions]
  puts "reset_report: $line"
  puts $report $line
}
close $report
