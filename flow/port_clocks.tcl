# Clock insertion delay at the registers on a level's port paths, one corner

foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(LRX_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(LRX_TOP)
read_spef $::env(LRX_SPEF)

# The chip is read flat, so that the registers inside its lanes count on its port paths
if {$::env(LRX_LANE_SPEF) ne ""} {
  foreach lane [get_cells -filter "ref_name == lrx_lane" *] {
    read_spef -path [get_full_name $lane] $::env(LRX_LANE_SPEF)
  }
}

set propagated $::env(LRX_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc $::env(LRX_SDC)
if {$propagated} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}

# Registers that capture from an input or launch to an output; clock inputs are not port paths
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] { lappend clock_ports [get_full_name $source] }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend inputs $port }
}
set outputs {}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend outputs $port }
}
# Reset, scan enable and scan data pins are no functional port paths
set registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[get_property $pin is_port] || [get_name $pin] in {RESET_B SET_B SCE SCD}} continue
  dict set registers [get_full_name [$pin instance]] [$pin instance]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} {
    dict set registers [get_full_name [$pin instance]] [$pin instance]
  }
}

# Latency at each register's clock pin, from the capture clock paths of the checks at its data pin,
# midway between the early (setup) and the late (hold) arrival. A clock pin's own arrivals would mix in
# the enable paths of clock gates. Clock gates and muxes among the endpoints have no register clock pin.
set out [open $::env(LRX_TABLE) w]
dict for {name instance} $registers {
  set clock_pin [get_pins -quiet -of_objects $instance -filter "is_register_clock == 1"]
  if {[llength $clock_pin] != 1} continue
  set data_pin [get_pins -quiet -of_objects $instance -filter "lib_pin_name == D"]
  set latency {}
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -to $data_pin -group_path_count 1] {
      if {[$path target_clk] ne "NULL"} {
        dict lappend latency [get_name [$path target_clk]] [expr {[$path target_clk_delay] * 1e9}]
      }
    }
  }
  if {![dict size $latency]} {
    puts $out "none\t[get_full_name $clock_pin]\tnone"
    continue
  }
  dict for {clock values} $latency {
    puts $out "$clock\t[get_full_name $clock_pin]\t[format %.4f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]"
  }
}
close $out
puts "port_clocks: [dict size $registers] registers on port paths"
puts "port_clocks: done"
