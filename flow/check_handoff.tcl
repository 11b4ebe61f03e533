# One level's hand-off views at one corner and in one mode, read as a user reads them

foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}

# A timing model is read inside a board netlist of one instance, whose ports are the model's pins
set out $::env(LRX_OUT)
if {$::env(LRX_MODEL) ne ""} {
  set master [[ord::get_db] findMaster $::env(LRX_MODEL)]
  if {$master eq "NULL"} {
    error "no LEF macro $::env(LRX_MODEL)"
  }
  set buses {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set width 1
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
    }
    if {![dict exists $buses $name] || [dict get $buses $name width] < $width} {
      dict set buses $name width $width
    }
    dict set buses $name direction [string tolower [$mterm getIoType]]
  }
  set board [open $out/board.v w]
  puts $board "module board ([join [dict keys $buses] {, }]);"
  dict for {name port} $buses {
    set range [expr {[dict get $port width] > 1 ? "\[[expr {[dict get $port width] - 1}]:0\] " : ""}]
    puts $board "  [dict get $port direction] $range$name;"
  }
  puts $board "  $::env(LRX_MODEL) u_die ([join [lmap name [dict keys $buses] { string cat .$name ($name) }] {, }]);"
  puts $board "endmodule"
  close $board
  read_verilog $out/board.v
  link_design board

  # The macro's pins and the model's must be the same
  set lib_pins [lsort [lmap pin [get_pins u_die/*] { get_name [get_property $pin liberty_port] }]]
  set lef_pins [lsort [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : [$mterm getName]}
  }]]
  if {$lib_pins ne $lef_pins} {
    error "the LEF macro's pins differ from the timing model's"
  }
  puts "check handoff: [llength $lef_pins] pins of $::env(LRX_MODEL) agree between LEF and Liberty"
} else {
  read_verilog $::env(LRX_NETLIST)
  link_design $::env(LRX_TOP)
  read_spef $::env(LRX_SPEF)
}
read_sdc $::env(LRX_SDC)

# Nets without parasitics. A chip port's net joins its bond pad to the pad cell's pad pin by abutment and
# carries no wire, so it is counted apart. So is the output of a cell in the spare-cell file, which drives
# no net, or a net that reaches no other pin, until a fix takes the cell. Any other driver without a net
# counts as missing, and any other driver whose net reaches no other pin is named, which fails the check.
set figures [open $out/figures.txt w]
if {$::env(LRX_MODEL) eq ""} {
  set spares [dict create]
  if {$::env(LRX_SPARES) ne ""} {
    foreach name [split [read [set file [open $::env(LRX_SPARES)]]][close $file] \n] {
      # Names are compared without the escapes that the database keeps before brackets
      if {$name ne ""} { dict set spares [string map {\\ ""} $name] 1 }
    }
  }

  sta::redirect_file_begin $out/annotation.txt
  report_parasitic_annotation -report_unannotated
  sta::redirect_file_end
  set report [read [set file [open $out/annotation.txt]]][close $file]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.} $report -> count names partial]} {
    error "unparsed parasitic annotation report"
  }
  set abutted {}
  set missing {}
  set spare_outputs 0
  set spare_dangling {}
  set dangling {}
  set counted 0
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
      set driver [get_pins $name]
    }
    set spare 0
    if {[llength [get_pins -quiet $name]]} {
      set spare [dict exists $spares [string map {\\ ""} [get_full_name [get_cells -of_objects $driver]]]]
    }

    # A pin without a net gives the name NULL here
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net] || $net eq "NULL"} {
      if {$spare} {
        incr spare_outputs
      } else {
        lappend missing $name
      }
      incr counted
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    set pads [lmap pin $pins { expr {[get_name [get_property $pin liberty_port]] eq "pad" ? $pin : [continue]} }]
    if {[llength $ports] == 1 && [llength $pads] == [llength $pins]} {
      dict set abutted [get_full_name $net] 1
    } elseif {[llength $ports] == 0 && [llength $pins] == 1 && $spare} {
      lappend spare_dangling $name
    } elseif {[llength $ports] == 0 && [llength $pins] == 1} {
      lappend dangling $name
    } else {
      lappend missing $name
    }
    incr counted
  }
  if {$counted != $count} {
    error "counted $counted of $count unannotated drivers"
  }
  puts $figures "unannotated_nets [llength $missing]"
  puts $figures "partially_annotated_nets $partial"
  puts $figures "abutted_port_nets [dict size $abutted]"
  puts $figures "unconnected_spare_outputs $spare_outputs"
  puts $figures "dangling_spare_outputs [llength $spare_dangling]"
  puts $figures "dangling_outputs [llength $dangling]"
  foreach name $spare_dangling {
    puts "check handoff: spare $name drives nothing"
  }
  foreach name $dangling {
    puts "check handoff: $name drives nothing"
  }
  foreach name $missing {
    puts "check handoff: no parasitics on the net of $name"
  }
}

set core [get_clocks -quiet core_clk]
if {[llength $core]} {
  puts $figures "core_period_ns [format %.4f [get_property $core period]]"
}
puts $figures "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $figures "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $figures
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
puts "check handoff: done"
