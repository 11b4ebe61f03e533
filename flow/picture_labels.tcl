# Labelled layout pictures of the chip, and close views of a list of cells with their nets
# Labels, rulers and highlights only work in OpenROAD's GUI mode, so this script runs under -gui -exit on
# an offscreen display.

foreach lef $::env(LRX_LEFS) {
  read_lef $lef
}
read_def $::env(LRX_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

proc box_centre {box} {
  lassign $box x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

proc inst_box {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc merge_box {box other} {
  if {$box eq ""} {
    return $other
  }
  lassign $box x0 y0 x1 y1
  lassign $other u0 v0 u1 v1
  return [list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]]
}

proc cells_box {cells} {
  set box ""
  foreach inst $cells {
    set box [merge_box $box [inst_box $inst]]
  }
  return $box
}

# Scale bar of a round length, about a fifth of the window's width, in its lower left corner
proc scale_bar {area size} {
  lassign $area x0 y0 x1 y1
  set length 1
  foreach step {1 2 5 10 20 50 100 200 500 1000} {
    if {$step <= ($x1 - $x0) / 5.0} {
      set length $step
    }
  }
  set margin [expr {($x1 - $x0) / 25.0}]
  set x [expr {$x0 + $margin}]
  set y [expr {$y0 + $margin}]
  gui::add_ruler $x $y [expr {$x + $length}] $y
  gui::add_label [expr {$x + $length / 2.0}] [expr {$y + $margin / 2.0}] "$length um" "bottom center" white $size
}

# Short cell names: the last level of the hierarchy, without synthesis suffixes or the lrx_ prefix
proc short_name {name} {
  set short [lindex [split $name .] end]
  regsub {\$.*$} $short {} short
  regsub {^lrx_} $short {} short
  return $short
}

# save_image only warns when it cannot write, so the file is checked here
proc save_picture {area width png} {
  file delete $png
  save_image -area $area -width $width $png
  if {![file exists $png]} {
    error "no picture written to $png"
  }
}

# Plain layout: placement, the upper metals and the pads, without names or pins
proc plain_view {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
}

# Whole chip
if {[info exists ::env(LRX_PNG)] && $::env(LRX_PNG) ne ""} {
  plain_view
  set label_size 28

  # SRAMs and lanes by master, numbered from their instance names
  foreach {master pattern text} [list $::env(LRX_SRAM_MASTER) {u_bank([0-9]+)\.} "bank" \
                                      $::env(LRX_LANE_MASTER) {u_lane([0-9]+)$} "lane"] {
    set found 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} {
        continue
      }
      set name [$inst getName]
      set number [expr {[regexp $pattern $name -> index] ? $index : $name}]
      lassign [box_centre [inst_box $inst]] x y
      gui::add_label $x $y "$text $number" center white $label_size
      incr found
    }
    puts "picture: $found instances of $master labelled"
    if {$found == 0} {
      error "no instance of $master in $::env(LRX_DEF)"
    }
  }

  # Placement regions by name, at the centre of their boxes; a group without a region gets the bounding
  # box of its cells
  if {[llength [$block getGroups]] == 0} {
    error "no group or region in $::env(LRX_DEF)"
  }
  foreach group [$block getGroups] {
    set box ""
    set region [$group getRegion]
    if {$region ne "NULL"} {
      foreach boundary [$region getBoundaries] {
        set box [merge_box $box [list [expr {[$boundary xMin] / double($dbu)}] [expr {[$boundary yMin] / double($dbu)}] \
          [expr {[$boundary xMax] / double($dbu)}] [expr {[$boundary yMax] / double($dbu)}]]]
      }
    } else {
      set box [cells_box [$group getInsts]]
    }
    if {$box eq ""} {
      continue
    }
    lassign [box_centre $box] x y
    gui::add_label $x $y [$group getName] center yellow $label_size
    puts "picture: group [$group getName] labelled at $x $y"
  }

  scale_bar $die_area $label_size
  save_picture $die_area $::env(LRX_WIDTH) $::env(LRX_PNG)
  gui::clear_labels
  gui::clear_rulers
}

# Close views of the cells that match LRX_CLOSE_PATTERNS (glob patterns on instance names)
if {[info exists ::env(LRX_CLOSE_PATTERNS)] && $::env(LRX_CLOSE_PATTERNS) ne ""} {
  set cells {}
  foreach inst [$block getInsts] {
    foreach pattern $::env(LRX_CLOSE_PATTERNS) {
      if {[string match $pattern [$inst getName]]} {
        lappend cells $inst
        break
      }
    }
  }
  # With LRX_CLOSE_FANOUT the matched cells' fan-out joins them, through buffers and inverters down to the
  # first other cells (a clock gate's subtree and the gates below it, say)
  if {[info exists ::env(LRX_CLOSE_FANOUT)] && $::env(LRX_CLOSE_FANOUT)} {
    set work $cells
    foreach inst $cells { set seen([$inst getName]) 1 }
    while {[llength $work]} {
      set inst [lindex $work end]
      set work [lrange $work 0 end-1]
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set next [$load getInst]
          if {![$load isInputSignal] || [info exists seen([$next getName])]} continue
          set seen([$next getName]) 1
          lappend cells $next
          if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$next getMaster] getName]]} { lappend work $next }
        }
      }
    }
  }
  puts "picture: [llength $cells] cells match $::env(LRX_CLOSE_PATTERNS)"
  if {[llength $cells] == 0} {
    error "no cell matches $::env(LRX_CLOSE_PATTERNS) in $::env(LRX_DEF)"
  }

  # Dimmed layout: cell outlines only, then the cells and their signal nets highlighted over it
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  set nets {}
  foreach inst $cells {
    gui::highlight_inst [$inst getName] 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets [$net getName]] < 0} {
        lappend nets [$net getName]
      }
    }
  }
  foreach net $nets {
    gui::highlight_net $net 1
  }
  puts "picture: [llength $nets] nets highlighted"

  # Clusters: a cell joins, and so merges, every cluster that has a cell within LRX_CLOSE_REACH um of it
  set reach $::env(LRX_CLOSE_REACH)
  set clusters {}
  foreach inst $cells {
    lassign [box_centre [inst_box $inst]] x y
    set joined {}
    set rest {}
    foreach cluster $clusters {
      set near 0
      foreach member $cluster {
        lassign [box_centre [inst_box $member]] u v
        if {hypot($x - $u, $y - $v) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        set joined [concat $joined $cluster]
      } else {
        lappend rest $cluster
      }
    }
    set clusters [concat $rest [list [concat $joined [list $inst]]]]
  }

  # Each cluster's window is square, at least LRX_CLOSE_SIZE um wide, and numbered from the bottom left
  set keyed {}
  foreach cluster $clusters {
    lassign [cells_box $cluster] x0 y0
    lappend keyed [list $x0 $y0 $cluster]
  }
  set clusters {}
  foreach entry [lsort -real -index 1 [lsort -real -index 0 $keyed]] {
    lappend clusters [lindex $entry 2]
  }

  # Windows of an earlier run that had more clusters would otherwise stay beside the new ones
  file delete {*}[glob -nocomplain [file rootname $::env(LRX_CLOSE_PNG)]_\[0-9\]*.png]
  set index 0
  set label_size 14
  set close_width $::env(LRX_CLOSE_WIDTH)
  foreach cluster $clusters {
    incr index
    set box [cells_box $cluster]
    lassign $box x0 y0 x1 y1
    set side [expr {max(double($::env(LRX_CLOSE_SIZE)), 1.4 * max($x1 - $x0, $y1 - $y0))}]
    lassign [box_centre $box] cx cy
    set area [list [expr {$cx - $side / 2}] [expr {$cy - $side / 2}] [expr {$cx + $side / 2}] [expr {$cy + $side / 2}]]

    # Labels above each cell, moved up a line while they would cover an earlier one in this window
    set pixel [expr {$side / $close_width}]
    set line [expr {2.0 * $label_size * $pixel}]
    set placed {}
    set names {}
    foreach inst $cluster {
      lappend names [short_name [$inst getName]]
    }
    set keyed {}
    foreach inst $cluster {
      lappend keyed [list [lindex [inst_box $inst] 1] $inst]
    }
    foreach entry [lsort -real -index 0 $keyed] {
      set inst [lindex $entry 1]
      lassign [inst_box $inst] u0 v0 u1 v1
      set text [short_name [$inst getName]]
      if {[llength [lsearch -all -exact $names $text]] > 1} {
        regsub {^sg13g2_} [[$inst getMaster] getName] {} master
        append text " ($master)"
      }
      set x [expr {($u0 + $u1) / 2.0}]
      set y [expr {$v1 + $line / 4}]
      set half [expr {0.35 * $label_size * $pixel * [string length $text]}]
      set clear 0
      while {!$clear} {
        set clear 1
        foreach other $placed {
          lassign $other ox oy ohalf
          if {abs($x - $ox) < $half + $ohalf && abs($y - $oy) < $line} {
            set clear 0
            set y [expr {$y + $line}]
            break
          }
        }
      }
      lappend placed [list $x $y $half]
      gui::add_label $x $y $text "bottom center" white $label_size
    }

    set caption [format "window %d: %.0f x %.0f um at (%.0f, %.0f), %d cell%s" $index $side $side \
      [lindex $area 0] [lindex $area 1] [llength $cluster] [expr {[llength $cluster] == 1 ? "" : "s"}]]
    gui::add_label [expr {[lindex $area 0] + $side / 25}] [expr {[lindex $area 3] - $side / 25}] $caption \
      "top left" yellow $label_size
    scale_bar $area $label_size
    set png [format "%s_%d.png" [file rootname $::env(LRX_CLOSE_PNG)] $index]
    save_picture $area $close_width $png
    puts "picture: $caption -> $png"
    gui::clear_labels
    gui::clear_rulers
  }

  # Overview: the whole die, dimmed, with the highlights and the windows' numbers
  set index 0
  foreach cluster $clusters {
    incr index
    lassign [cells_box $cluster] x0 y0 x1 y1
    gui::add_label [expr {$x1 + 15}] [expr {($y0 + $y1) / 2}] "window $index" "left center" yellow 28
  }
  scale_bar $die_area 28
  save_picture $die_area $::env(LRX_WIDTH) $::env(LRX_CLOSE_PNG)
  puts "picture: overview -> $::env(LRX_CLOSE_PNG)"
}

