# Abstract of the die for package and board integration: outline, bond pads as pins, obstructions

read_db $::env(LRX_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {values} {
  global units
  lmap value $values { format %.3f [expr {double($value) / $units}] }
}

# Bond pads: cover cells whose one pin reaches the bond layer
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers $layer
  }
}
set bond_layer [lindex $routing_layers end]
set pins {}
set pin_shapes {}
set pad_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "COVER"} {
    continue
  }
  set mterms [$master getMTerms]
  if {[llength $mterms] != 1} {
    error "bond pad [$inst getName] has [llength $mterms] pins"
  }
  set transform [$inst getTransform]
  set shapes {}
  foreach mpin [[lindex $mterms 0] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry getTechLayer] ne $bond_layer} {
        continue
      }
      set rect [$geometry getBox]
      $transform apply $rect
      lappend shapes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  if {![llength $shapes]} {
    error "bond pad [$inst getName] has no shape on [$bond_layer getName]"
  }
  lappend pad_boxes {*}$shapes

  set net [[$inst findITerm [[lindex $mterms 0] getName]] getNet]
  if {$net eq "NULL"} {
    error "bond pad [$inst getName] is on no net"
  }

  # A signal pad is named by its port, a supply pad by the supply pin on its net of the pad cell that it abuts
  if {[$net getSigType] in {POWER GROUND}} {
    set box [$inst getBBox]
    set pad_cells {}
    foreach cell [$block getInsts] {
      if {![string match PAD* [[$cell getMaster] getType]] || [[$cell getMaster] getType] eq "PAD_SPACER"} {
        continue
      }
      set cell_box [$cell getBBox]
      if {[$cell_box xMin] <= [$box xMax] && [$cell_box xMax] >= [$box xMin] &&
          [$cell_box yMin] <= [$box yMax] && [$cell_box yMax] >= [$box yMin]} {
        lappend pad_cells $cell
      }
    }
    if {[llength $pad_cells] != 1} {
      error "supply bond pad [$inst getName] abuts [llength $pad_cells] pad cells"
    }
    set pad_cell [lindex $pad_cells 0]
    set name ""
    foreach iterm [$pad_cell getITerms] {
      if {[$iterm getNet] eq $net} {
        set name [string toupper [[$iterm getMTerm] getName]]
      }
    }
    if {$name eq ""} {
      error "pad cell [$pad_cell getName] has no pin on the net of [$inst getName]"
    }
    set direction INOUT
    set use [$net getSigType]
  } else {
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "bond pad [$inst getName] reaches [llength $bterms] ports"
    }
    set name [[lindex $bterms 0] getName]
    set direction [[lindex $bterms 0] getIoType]
    set use [[lindex $bterms 0] getSigType]
  }
  if {[dict exists $pins $name] && [dict get $pins $name use] ne $use} {
    error "pin $name is both [dict get $pins $name use] and $use"
  }
  dict set pins $name direction $direction
  dict set pins $name use $use
  dict lappend pin_shapes $name {*}$shapes
}
if {![dict size $pins]} {
  error "no bond pads found"
}

# The bond layer's obstruction leaves the pads open, cut into vertical slabs and merged along x
proc open_boxes {area holes} {
  lassign $area x0 y0 x1 y1
  set edges [list $x0 $x1]
  foreach hole $holes {
    lappend edges [lindex $hole 0] [lindex $hole 2]
  }
  set edges [lsort -integer -unique $edges]
  set boxes {}
  set running {}
  foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
    set covered {}
    foreach hole $holes {
      lassign $hole hx0 hy0 hx1 hy1
      if {$hx0 <= $left && $hx1 >= $right} {
        lappend covered [list $hy0 $hy1]
      }
    }
    set free {}
    set bottom $y0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span low high
      if {$low > $bottom} {
        lappend free [list $bottom $low]
      }
      set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < $y1} {
      lappend free [list $bottom $y1]
    }
    set next {}
    foreach span $free {
      if {[dict exists $running $span]} {
        dict set next $span [dict get $running $span]
      } else {
        dict set next $span $left
      }
    }
    dict for {span start} $running {
      if {![dict exists $next $span]} {
        lappend boxes [list $start {*}[lindex $span 0] $left [lindex $span 1]]
      }
    }
    set running $next
  }
  dict for {span start} $running {
    lappend boxes [list $start [lindex $span 0] $x1 [lindex $span 1]]
  }
  return $boxes
}

# LEF
set design [$block getName]
set lef [open $::env(LRX_DIE_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN [join [microns [list [expr {-[lindex $die_box 0]}] [expr {-[lindex $die_box 1]}]]]] ;"
puts $lef "  SIZE [microns [expr {[lindex $die_box 2] - [lindex $die_box 0]}]] BY [microns [expr {[lindex $die_box 3] - [lindex $die_box 1]}]] ;"
set signals [lsort -dictionary [dict keys [dict filter $pins script {name pin} { expr {[dict get $pin use] ni {POWER GROUND}} }]]]
set supplies [lsort [dict keys [dict filter $pins script {name pin} { expr {[dict get $pin use] in {POWER GROUND}} }]]]
foreach name [concat $signals $supplies] {
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [dict get $pins $name direction] ;"
  puts $lef "    USE [dict get $pins $name use] ;"
  foreach shape [lsort -integer -index 1 [lsort -integer -index 0 [dict get $pin_shapes $name]]] {
    puts $lef "    PORT\n      LAYER [$bond_layer getName] ;\n        RECT [join [microns $shape]] ;\n    END"
  }
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach layer [lrange $routing_layers 0 end-1] {
  puts $lef "    LAYER [$layer getName] ;\n      RECT [join [microns $die_box]] ;"
}
puts $lef "    LAYER [$bond_layer getName] ;"
foreach box [open_boxes $die_box $pad_boxes] {
  puts $lef "      RECT [join [microns $box]] ;"
}
puts $lef "  END"
puts $lef "END $design\n\nEND LIBRARY"
close $lef

set counts {}
foreach name [dict keys $pins] {
  dict incr counts [dict get $pins $name use] [llength [dict get $pin_shapes $name]]
}
puts "die abstract: [llength $pad_boxes] bond pads on [$bond_layer getName], [join [lmap {use count} $counts {list $use $count}] {, }]"
