# Timing of the metal-only ECO at one corner and in one mode, on the extraction of its own routed database

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

# Nets with a driver and a load, for the parasitics check (eco/check_parasitics.py)
set block [ord::get_db_block]
set out [open $::env(LRX_NETS) w]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driven [llength [$net getBTerms]]
  set loaded [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driven 1 }
    if {[$iterm isInputSignal]} { set loaded 1 }
  }
  if {$driven && $loaded} { puts $out [$net getName] }
}
close $out

set tag "$::env(LRX_MODE) $::env(LRX_CORNER)"
set report [open $::env(LRX_REPORT) w]
proc figure {name paths {untimed ""}} {
  global report tag
  if {![llength $paths] && $untimed ne ""} {
    puts "meco_timing: $tag $name untimed ($untimed)"
    puts $report "$tag $name untimed"
    return
  }
  if {![llength $paths]} {
    puts "meco_timing: no path for $name"
    exit 1
  }
  set slack [format %.3f [get_property [lindex $paths 0] slack]]
  puts "meco_timing: $tag $name $slack"
  puts $report "$tag $name $slack"
}

puts $report "$tag setup_ns [format %.3f [sta::worst_slack -max]]"
puts $report "$tag hold_ns [format %.3f [sta::worst_slack -min]]"
foreach {side delay} {setup max hold min} {
  figure dac_port_${side}_ns [find_timing_paths -sort_by_slack -to [get_ports {dac_d* dac_frame}] -path_delay $delay]
  figure dac_d15_${side}_ns [find_timing_paths -sort_by_slack -to [get_ports {dac_d[15]}] -path_delay $delay]
  figure format_select_${side}_ns [find_timing_paths -sort_by_slack -from [get_pins lrx_spare05_flop1/CLK] -path_delay $delay]
  # The constraints time the crossing by its maximum delay alone
  figure crossing_${side}_ns [find_timing_paths -sort_by_slack -to [get_pins lrx_spare05_flop0/D] -path_delay $delay] \
    [expr {$side eq "hold" ? "false path between the clocks" : ""}]
  foreach flop $::env(LRX_NEW_FLOPS) {
    figure ${flop}_in_${side}_ns [find_timing_paths -sort_by_slack -to [get_pins "$flop/D $flop/SCD"] -path_delay $delay]
    figure ${flop}_out_${side}_ns [find_timing_paths -sort_by_slack -from [get_pins $flop/CLK] -path_delay $delay]
  }
}
close $report

report_checks -path_delay max -through [get_pins lrx_spare05_mux1/X] -format full_clock_expanded -fields {slew cap}
report_checks -path_delay min -through [get_pins lrx_spare05_mux1/X] -format full_clock_expanded -fields {slew cap}
foreach flop $::env(LRX_NEW_FLOPS) {
  report_checks -path_delay min -to [get_pins "$flop/D $flop/SCD"] -format full_clock_expanded
  report_checks -path_delay min -from [get_pins $flop/CLK] -format full_clock_expanded
}
