# Final timing report of the chip at one corner and in one mode, in OpenROAD on the final DEF and the flow's
# extraction

foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
read_def $::env(LRX_DEF)

set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

set tag "$::env(LRX_MODE) $::env(LRX_CORNER)"
set report [open $::env(LRX_REPORT) w]
proc figure {name value} {
  global report tag
  puts "final_timing: $tag $name $value"
  puts $report "$tag $name $value"
}
figure core_clk_period_ns [format %.3f [get_property [get_clocks core_clk] period]]
figure setup_wns_ns [format %.3f [sta::worst_slack -max]]
figure setup_tns_ns [format %.3f [sta::total_negative_slack -max]]
figure hold_wns_ns [format %.3f [sta::worst_slack -min]]
figure hold_tns_ns [format %.3f [sta::total_negative_slack -min]]

# Worst slack by class over every endpoint: registers and latches by their check, outputs by interface
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000] {
    set pin [$end pin]
    set role [$end check_role]
    if {[$pin is_top_level_port]} {
      set class ""
      foreach {pattern interface} {dac_* dac ret_* return spi_* spi} {
        if {[string match $pattern [get_full_name $pin]]} { set class ${interface}_[lindex $role end] }
      }
      if {$class eq ""} { error "final_timing: output [get_full_name $pin] belongs to no interface" }
    } else {
      set class [string map {" " _} $role]
    }
    set slack [$end slack]
    if {![info exists worst($class)] || $slack < $worst($class)} { set worst($class) $slack }
  }
}
foreach class [lsort [array names worst]] {
  figure class_${class}_ns [format %.3f [expr {$worst($class) * 1e9}]]
}

# Coarse clock gates, which clock other gates through the tree's buffers: setup at their enables, against
# each gate's own clock arrival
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
    lappend coarse [sta::find_pin [$inst getName]/GATE]
  }
}
puts "final_timing: $tag [llength $coarse] coarse clock gates"
if {[llength $coarse]} {
  set paths [find_timing_paths -to $coarse -path_delay max]
  figure coarse_gate_setup_ns [format %.3f [get_property [lindex $paths 0] slack]]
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
