# Timing of a chip stage at one corner and in one mode, in a session of its own as sign-off has it

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]

# Parasitics: a stage's SPEF (the global router's estimate, or the extraction of the routed chip), or the
# placement's estimate
set parasitics $::env(LRX_PARASITICS)
if {[string match *.spef $parasitics]} {
  read_spef $parasitics
} else {
  estimate_parasitics -$parasitics
}

set tag "$::env(LRX_MODE) $::env(LRX_CORNER)"
set report [open $::env(LRX_REPORT) w]
proc figure {name value} {
  global report tag
  puts "timing: $tag $name $value"
  puts $report "$tag $name $value"
}
figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
figure hold_wns_ns [format %.3f [sta::worst_slack -min]]
figure hold_tns_ns [format %.3f [sta::total_negative_slack -min]]

# Forwarded ports: the slack on each side of their windows
foreach {port pattern} {dac {dac_d* dac_frame} return {ret_d*}} {
  foreach {side delay} {setup max hold min} {
    set paths [find_timing_paths -to [get_ports $pattern] -path_delay $delay]
    if {[llength $paths]} {
      figure ${port}_${side}_ns [format %.3f [get_property [lindex $paths 0] slack]]
    }
  }
}
# Coarse clock gates, which clock other gates through the tree's buffers: setup at their enables, against
# each gate's own clock arrival, which comes earlier in the tree than the word gates'
proc clocks_gates {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::env(LRX_CLOCK_GATE_CELL)} { return 1 }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [clocks_gates [$output getNet]]} { return 1 }
      }
    }
  }
  return 0
}

set coarse {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(LRX_CLOCK_GATE_CELL)} continue
  if {[clocks_gates [[$inst findITerm GCLK] getNet]]} {
    lappend coarse [sta::db_to_sta_pin [$inst findITerm GATE]]
  }
}
puts "timing: $tag [llength $coarse] coarse clock gates"
if {[llength $coarse]} {
  set paths [find_timing_paths -to $coarse -path_delay max]
  figure coarse_gate_setup_ns [format %.3f [get_property [lindex $paths 0] slack]]
}
# SRAM clock lead over the bank read registers, bank by bank, in functional mode
if {$::env(LRX_MODE) eq "func"} {
  set ::lrx_sram_leads_library 1
  source [file join [file dirname [info script]] sram_leads.tcl]
  set leads [sram_lead_rows]
  set values [lmap row $leads { lindex $row 3 }]
  figure sram_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$values]]
  figure sram_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$values]]
  puts [sram_lead_report "timing: $tag SRAM lead"]
}
close $report

# Worst paths, clock latency and skew for reading
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded
report_clock_latency
report_clock_skew
report_clock_skew -hold
if {[llength $coarse]} {
  report_checks -to $coarse -path_delay max -format full_clock_expanded
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
