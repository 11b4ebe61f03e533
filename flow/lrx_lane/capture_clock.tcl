# Short clock tree of the lane capture registers

# The built tree reaches the capture registers through four or five levels, about 0.6 ns at the slow corner,
# which the lane data inputs would have to match with hold delay. They get their own branch instead: one
# buffer from the clock mux for each group of pins, and the falling-edge registers keep their own inverters.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mux [$block findInst u_clock_mux.u_mux]
set root [[$mux findITerm X] getNet]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]

proc ::lrx_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

set groups {upper {0 1} lower {2 3 4}}
set emptied {}
foreach {group bits} $groups {
  set buffer [odb::dbInst_create $block $buffer_master capture_clock_buffer_$group]
  set net [odb::dbNet_create $block capture_clock_$group]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root
  [$buffer findITerm X] connect $net

  # Rising-edge registers directly, falling-edge ones through their clock inverter
  foreach bit $bits {
    foreach edge {rise_half fall_half} {
      set register [$block findInst "u_capture.$edge\\\[$bit\\\]\$_DFF_[expr {$edge eq "rise_half" ? "P" : "N"}]_"]
      set sink [$register findITerm CLK]
      if {$edge eq "fall_half"} {
        set inverter [::lrx_driver [$sink getNet]]
        if {![string match "sg13g2_inv_*" [[$inverter getMaster] getName]]} {
          error "capture: u_capture.fall_half\[$bit\] has no clock inverter of its own"
        }
        set sink [$inverter findITerm A]
      }
      lappend emptied [$sink getNet]
      $sink disconnect
      $sink connect $net
    }
  }
  $buffer setLocation {*}[$mux getLocation]
  $buffer setPlacementStatus PLACED
  set_dont_touch [$buffer getName]
  puts "capture: clock branch $group drives [expr {[llength [$net getITerms]] - 1}] pins"
}

# Tree cells left without loads go
set removed 0
while {[llength $emptied]} {
  set next {}
  foreach net [lsort -unique $emptied] {
    if {[llength [$net getITerms]] > 1} continue
    set driver [::lrx_driver $net]
    if {$driver eq "NULL"} continue
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $upstream
    incr removed
  }
  set emptied $next
}
puts "capture: removed $removed tree cells left without loads"

global_connect
detailed_placement
