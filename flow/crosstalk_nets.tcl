# Victim nets of the crosstalk report at one corner, and the edge rate of every net that can switch

read_db $::env(LRX_ODB)
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LRX_SPEF)

set block [ord::get_db_block]

source [file join [file dirname [info script]] net_classes.tcl]
net_classes

# Victims: class, driver, its holding resistance in kilohms and the pins' load in picofarads
set out [open $::env(LRX_VICTIMS) w]
puts $out "net\tclasses\tdriver\tcell\tdrive_kohm\tpin_pf\trouted"
dict for {name class_set} $::classes {
  set net [$block findNet $name]
  set driver ""
  set cell ""
  set resistance ""
  set load 0.0
  foreach iterm [$net getITerms] {
    set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
    if {[$iterm isInputSignal] && $port ne ""} {
      set load [expr {$load + [get_property $port capacitance]}]
    }
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set cell [master_of $iterm]
      if {$port ne ""} { set resistance [get_property $port drive_resistance] }
    }
  }
  # A port is held by the constraints' driving cell
  if {$driver eq ""} {
    foreach bterm [$net getBTerms] {
      set driver [$bterm getName]
      set cell port
      set resistance [get_property [lindex [get_lib_pins $::env(LRX_PORT_DRIVER)] 0] drive_resistance]
    }
  }
  puts $out "$name\t[join [lsort [dict keys $class_set]] ,]\t$driver\t$cell\t$resistance\t$load\t[expr {[$net getWire] ne "NULL"}]"
}
close $out

# Aggressors: the sharpest edge at each net's driver; a tie cell's net never switches
set out [open $::env(LRX_EDGES) w]
puts $out "net\tedge_ns"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[string match sg13g2_tie* [master_of $iterm]]} {
      puts $out "[$net getName]\tquiet"
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set edge [tcl::mathfunc::min [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
    puts $out "[$net getName]\t[format %.4f $edge]"
  }
  foreach bterm [$net getBTerms] {
    set pin [sta::get_port_pin [get_ports [$bterm getName]]]
    if {[$bterm getIoType] ne "INPUT"} continue
    set edge [tcl::mathfunc::min [get_property $pin slew_min_rise] [get_property $pin slew_min_fall]]
    puts $out "[$net getName]\t[format %.4f $edge]"
  }
}
close $out
puts "crosstalk_nets: [dict size $::classes] victims"
