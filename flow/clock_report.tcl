# Clock trees of the routed chip with its lanes, one corner: arrival at every register clock pin, and the
# cells that each clock passes from its pad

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
  error "clock_report: [llength $lanes] lane instances, 4 expected"
}
foreach lane $lanes {
  read_spef -path [get_full_name $lane] $::env(LRX_LANE_SPEF)
}
set annotation $::env(LRX_OUT)/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set unannotated {}
foreach line [split [read $handle] "\n"] {
  if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}
close $handle

set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}

# Insertion delay is reported as built, without the derates for on-chip variation
set_timing_derate -early 1.0
set_timing_derate -late 1.0

proc clock_names {pin} {
  lmap clock [get_property $pin clocks] { get_name $clock }
}

proc partition {name} {
  foreach lane $::lanes {
    set lane_name [get_full_name $lane]
    if {[string first "$lane_name/" $name] == 0} { return $lane_name }
  }
  return top
}

# Walk each clock from its port: registers end a branch, any other cell that passes the clock on is a level
set out [open $::env(LRX_TABLE) w]
foreach clock $::env(LRX_CLOCKS) {
  set port [get_ports -quiet $clock]
  if {$port eq ""} { error "clock_report: no port $clock" }
  set front [list [list $port 0 0]]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach item $front {
      lassign $item driver level inverted
      set driver_name [get_full_name $driver]
      # The nets between ports and pads are bond wires, which extraction leaves out
      set bond [get_property $driver is_port]
      if {!$bond} { set bond [string match *IOPad* [get_property [$driver instance] ref_name]] }
      if {!$bond && [dict exists $unannotated $driver_name]} {
        puts $out "unannotated\t$clock\t$driver_name"
      }
      foreach load [get_fanout -from $driver -flat -pin_levels 1 -trace_arcs enabled] {
        if {[get_full_name $load] eq $driver_name || [get_property $load direction] ne "input"} continue
        if {$clock ni [clock_names $load]} continue
        set cell [$load instance]
        set cell_name [get_full_name $cell]
        if {[dict exists $seen $cell_name]} continue
        dict set seen $cell_name 1
        # Behind an odd number of inverters the pin falls on the clock's rising edge
        set ref_name [get_property $cell ref_name]
        if {[get_property $load is_register_clock]} {
          set arrival [get_property $load [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
          set where [partition $cell_name]
          puts $out "register\t$clock\t[get_full_name $load]\t[format %.4f $arrival]\t$level\t$where\t$ref_name"
          continue
        }
        set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
        set lib_cell [get_lib_cells -quiet -of_objects $cell]
        set kind $ref_name
        if {[llength $outputs] && $lib_cell ne ""} {
          if {[get_property $lib_cell is_buffer]} { set kind buffer }
          if {[get_property $lib_cell is_inverter]} { set kind inverter }
        }
        set pad [string match *IOPad* $ref_name]
        set passed 0
        foreach output $outputs {
          if {$clock in [clock_names $output]} {
            lappend next [list $output [expr {$level + !$pad}] [expr {$inverted ^ ($kind eq "inverter")}]]
            set passed 1
          }
        }
        if {$passed && !$pad} {
          puts $out "cell\t$clock\t$cell_name\t$kind\t[partition $cell_name]"
        }
      }
    }
    set front $next
  }
}

# Lane clocks where they enter their lanes
foreach lane $lanes {
  set pin [get_pins [get_full_name $lane]/lane_clk]
  set arrival [get_property $pin arrival_max_rise]
  puts $out "lane_pin\t[lindex [clock_names $pin] 0]\t[get_full_name $pin]\t[format %.4f $arrival]"
}
close $out
puts "clock_report: done"
