# Lane capture beside its pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc ::lrx_capture_move {inst x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# Each data pin's input buffer, its two edge registers and their tie cells go in one row beside the pin.
# The placer had pulled them to the top of the lane, next to the character logic, which left up to 380 um
# of wire between a pin and its registers and spread their clock arrivals.
foreach bit {0 1 2 3 4} {
  set pin [$block findBTerm "lane_d\[$bit\]"]
  set pin_y [expr {[lindex [$pin getFirstPinLocation] 2] / double($dbu)}]
  set row_y [expr {$core_bottom + floor(($pin_y - $core_bottom) / $row_height) * $row_height}]
  set x $core_left

  set group {}
  foreach iterm [[$pin getNet] getITerms] {
    lappend group [$iterm getInst]
  }
  foreach edge {rise_half fall_half} {
    set register [$block findInst "u_capture.$edge\\\[$bit\\\]\$_DFF_[expr {$edge eq "rise_half" ? "P" : "N"}]_"]
    if {$register eq "NULL"} {
      error "capture: no register u_capture.$edge\[$bit\]"
    }
    lappend group $register
    foreach iterm [$register getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
          lappend group [$driver getInst]
        }
      }
    }
  }

  foreach inst $group {
    ::lrx_capture_move $inst $x $row_y
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + $site_width}]
  }
  puts "capture: lane_d\[$bit\] with [llength $group] cells at y $row_y"
}

# Clock mux beside the lane_clk pin
set clock_pin [$block findBTerm lane_clk]
set clock_y [expr {[lindex [$clock_pin getFirstPinLocation] 2] / double($dbu)}]
set clock_row [expr {$core_bottom + floor(($clock_y - $core_bottom) / $row_height) * $row_height}]
::lrx_capture_move [$block findInst u_clock_mux.u_mux] $core_left $clock_row

detailed_placement
