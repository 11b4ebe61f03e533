# Slack and slew at every pin of the chip's final netlist, at one corner

foreach lef $::env(BUS_LEFS) {
  read_lef $lef
}
foreach lib $::env(BUS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(BUS_NETLIST)
link_design lrx_chip
read_spef $::env(BUS_SPEF)
read_sdc $::env(BUS_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Setup at the slow corner, hold at the fast one
set check $::env(BUS_CHECK)
if {$check ni {max min}} {
  error "bus_plan_slack: BUS_CHECK must be max or min, not $check"
}
set pins [get_pins -of_objects [get_cells *]]
if {[llength $pins] == 0} {
  error "bus_plan_slack: no instance pins"
}

# One line per pin: slack and worst slew in ns
set out [open $::env(BUS_OUT) w]
foreach pin $pins {
  puts $out "[get_full_name $pin]\t[get_property $pin slack_$check]\t[get_property $pin slew_max]"
}
close $out
puts "bus_plan_slack: [llength $pins] pins, slack_$check"
