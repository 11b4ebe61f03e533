# Worst slack of every endpoint of the routed chip, one mode at one corner, with the SRAM clock feed's arrivals

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
read_db $::env(LRX_ODB)
read_spef $::env(LRX_SPEF)

set ::clock_tree_built 1
foreach sdc $::env(LRX_SDC) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

proc clean {text} {
  string map {\t { } \n { }} $text
}

proc pin_master {pin} {
  if {[$pin is_top_level_port]} { return port }
  get_property [$pin instance] ref_name
}

proc clock_name {clock} {
  if {$clock in {NULL {}}} { return none }
  get_name $clock
}

# Every endpoint's worst path, one line each
set out [open $::env(LRX_TABLE) w]
puts $out "period\t$::env(LRX_CORE_PERIOD)"
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e9] {
    set endpoint [$end pin]
    set startpoint [get_property $end startpoint]
    set fields [list end $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
                  [get_full_name $endpoint] [pin_master $endpoint] [get_full_name $startpoint] [pin_master $startpoint] \
                  [clock_name [get_property $end startpoint_clock]] [clock_name [$end target_clk]]]
    puts $out [join [lmap field $fields { clean $field }] \t]
  }
  puts $out "worst\t$side\t[format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"
}

# Worst read of each bank, in full, for the trace
set report $::env(LRX_OUT)/sram_read.rpt
file delete $report
for {set bank 0} {$bank < 8} {incr bank} {
  set outputs [get_pins u_path.u_buffer.u_bank${bank}.u_sram/A_DOUT*]
  if {[llength $outputs] != 32} {
    error "endpoint_classes: bank $bank has [llength $outputs] read data pins, 32 expected"
  }
  report_checks -path_delay max -through $outputs -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
}

# SRAM clock pins and their read registers, as built, without the derates for on-chip variation
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set clock_pins [all_registers -clock_pins]
for {set bank 0} {$bank < 8} {incr bank} {
  set macro_clock [get_pins u_path.u_buffer.u_bank${bank}.u_sram/A_CLK]
  set prefix "u_path.u_buffer.bank_read_register\[$bank\]\["
  set register_clocks {}
  foreach pin $clock_pins {
    if {[string first $prefix [get_full_name $pin]] == 0} { lappend register_clocks $pin }
  }
  if {[llength $macro_clock] != 1 || [llength $register_clocks] != 32} {
    error "endpoint_classes: bank $bank has [llength $macro_clock] macro clock pins and [llength $register_clocks] read register clock pins"
  }
  foreach pin [concat $macro_clock $register_clocks] {
    puts $out "arrival\t$bank\t[get_full_name $pin]\t[format %.6f [expr {[get_property $pin arrival_max_rise]}]]\t[format %.6f [expr {[get_property $pin arrival_min_rise]}]]"
  }
}
puts $out done
close $out
puts "endpoint_classes: done"
