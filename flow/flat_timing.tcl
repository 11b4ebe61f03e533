# Flat timing of the chip with its four lane partitions, one mode at one corner

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LRX_LANE_NETLIST)
read_verilog $::env(LRX_CHIP_NETLIST)
link_design lrx_chip

# Parasitics of each level, the lanes' once for each instance
read_spef $::env(LRX_CHIP_SPEF)
set lanes [get_cells -filter "ref_name == lrx_lane" *]
if {[llength $lanes] != 4} {
  error "flat_timing: [llength $lanes] lane instances, 4 expected"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LRX_LANE_SPEF)
}
set annotation $::env(LRX_OUT)/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation

# Constraints of the mode, with clocks through the built tree once the levels are routed
set propagated $::env(LRX_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
foreach sdc $::env(LRX_SDC) {
  read_sdc $sdc
}
if {$propagated} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}
check_setup -verbose > $::env(LRX_OUT)/setup.txt

set report [open $::env(LRX_OUT)/figures.txt w]
puts $report "propagated $propagated"
puts $report "core_period_ns [format %.4f [get_property [get_clocks core_clk] period]]"

# Nets inside the lanes without parasitics, which would time a lane as if unloaded
set handle [open $annotation]
set unannotated [split [read $handle] "\n"]
close $handle
foreach lane $lanes {
  set name [get_full_name $lane]
  set count 0
  foreach line $unannotated {
    if {[string match " $name/*" $line]} { incr count }
  }
  puts $report "unannotated_drivers_$name $count"
  puts $report "nets_$name [llength [get_nets $name/*]]"
}

# Worst and total slack by endpoint. With ideal clocks a forwarded clock lacks its own delay and the
# forwarded clock ports carry an unbuilt tree as data, so those endpoints are counted apart.
set forwarded_ports {dac_clk_out ret_clk_out}
foreach {side name} {max setup min hold} {
  set worst ""
  set total 0.0
  set forwarded ""
  set count 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e9] {
    set slack [expr {[$path slack] * 1e9}]
    set clock [$path target_clk]
    incr count
    set endpoint [get_full_name [$path pin]]
    if {!$propagated && (($clock ne "NULL" && [$clock is_generated]) || $endpoint in $forwarded_ports)} {
      if {$forwarded eq "" || $slack < $forwarded} { set forwarded $slack }
      continue
    }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
    if {$slack < 0} { set total [expr {$total + $slack}] }
  }
  if {$worst eq ""} {
    error "flat_timing: no $name endpoint timed"
  }
  puts $report "${name}_endpoints $count"
  puts $report "${name}_wns_ns [format %.4f $worst]"
  puts $report "${name}_tns_ns [format %.4f $total]"
  if {$forwarded ne ""} {
    puts $report "${name}_forwarded_wns_ns [format %.4f $forwarded]"
  }
}
close $report

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $::env(LRX_OUT)/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $::env(LRX_OUT)/hold_paths.txt
puts "flat_timing: done"
