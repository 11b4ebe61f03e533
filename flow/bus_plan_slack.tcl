# Worst setup slack at every register data pin of the chip's final netlist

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

# One line per data pin, slack in ns
set pins [all_registers -edge_triggered -data_pins]
if {[llength $pins] == 0} {
  error "bus_plan_slack: no register data pins"
}
set out [open $::env(BUS_OUT) w]
foreach pin $pins {
  puts $out "[get_full_name $pin]\t[get_property $pin slack_max]"
}
close $out
puts "bus_plan_slack: [llength $pins] pins"
