# Worst setup and hold slack of each port class, in one session on hand-off views or on the flat netlists

set sta_recovery_removal_checks_enabled 1
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}

# Session data: the flat netlists with both levels' parasitics, a routed database with a SPEF, a level's
# hand-off netlist, or the chip's timing model inside a board netlist of one instance
set kind $::env(LRX_KIND)
if {$kind eq "model"} {
  set cell [lindex [get_lib_cells */$::env(LRX_TOP)] 0]
  set width {}
  foreach port [get_lib_pins -of_objects $cell] {
    set name [get_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      set name $base
      if {![dict exists $width $name] || [dict get $width $name] <= $bit} {
        dict set width $name [expr {$bit + 1}]
      }
    } else {
      dict set width $name 0
    }
    dict set direction $name [expr {[get_property $port direction] eq "output" ? "output" : "input"}]
  }
  set board [open $::env(LRX_OUT)/board.v w]
  puts $board "module board ([join [dict keys $width] {, }]);"
  dict for {name bits} $width {
    puts $board "  [dict get $direction $name] [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]$name;"
  }
  puts $board "  $::env(LRX_TOP) u_die ([join [lmap name [dict keys $width] { string cat .$name ($name) }] {, }]);"
  puts $board "endmodule"
  close $board
  read_verilog $::env(LRX_OUT)/board.v
  link_design board
} elseif {$kind eq "db"} {
  read_db $::env(LRX_ODB)
  read_spef $::env(LRX_SPEF)
  set ::clock_tree_built 1
} else {
  foreach netlist $::env(LRX_NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(LRX_TOP)
  read_spef $::env(LRX_SPEF)
  if {$kind eq "flat"} {
    foreach lane [get_cells -filter "ref_name == lrx_lane" *] {
      read_spef -path [get_full_name $lane] $::env(LRX_LANE_SPEF)
    }
    set ::clock_tree_built 1
  }
}
foreach sdc $::env(LRX_SDC) {
  read_sdc $sdc
}
if {$kind in {flat db}} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} { set_propagated_clock $clock }
  }
}

# Port classes, by the chip's port names and the lane's
set class_ports {
  lane_inputs {lane?_d* lane_d*}
  dac_port {dac_d* dac_frame dac_clk_out}
  return_port {ret_d* ret_clk_out}
  spi {spi_*}
}
proc port_class {name} {
  foreach {class patterns} $::class_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $class }
    }
  }
  return other_ports
}

set port_names {}
foreach port [get_ports *] {
  dict set port_names [get_full_name $port] 1
}

# Every endpoint's worst few paths from distinct startpoints, each counted in the class of its port, or
# inside where it starts and ends on a register or macro pin
set report [open $::env(LRX_REPORT) w]
foreach {side delay} {setup max hold min} {
  set worst {}
  set count 0
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 8 \
      -unique_paths_to_endpoint -slack_max 1e9] {
    set start [$path startpoint]
    set end [$path endpoint]
    set class inside
    foreach pin [list $end $start] {
      set name [get_full_name $pin]
      if {[dict exists $port_names $name]} {
        set class [port_class $name]
      }
    }
    # In the flat design a path inside a lane, or across its boundary, is told apart for the lane's view
    if {$kind eq "flat" && $class eq "inside"} {
      set in_lane [lmap pin [list $start $end] { string match {u_lane[0-3]/*} [get_full_name $pin] }]
      switch [tcl::mathop::+ {*}$in_lane] {
        2 { set class lane_inside }
        1 { set class lane_boundary }
      }
    }
    set slack [expr {[$path slack] * 1e9}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
    incr count
  }
  if {!$count} {
    error "view_timing: no $side path timed"
  }
  dict for {class slack} $worst {
    puts $report "$side $class [format %.3f $slack]"
  }
}
close $report
puts "view_timing: done"
