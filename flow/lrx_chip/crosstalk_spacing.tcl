# Wide rule at five times the spacing on the crosstalk check's nets whose global routes run long

# Length of each net's global route in um, from the router's guide file: a guide box that runs along a
# row or column of gcells counts its length less one gcell, and a single gcell counts nothing
proc guide_lengths {path} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set handle [open $path]
  set net ""
  while {[gets $handle line] >= 0} {
    set words [split [string trim $line]]
    if {[llength $words] == 1 && $words ni {( )}} {
      set net [lindex $words 0]
      dict set lengths $net 0.0
    } elseif {[llength $words] == 5} {
      lassign $words x1 y1 x2 y2
      set width [expr {abs($x2 - $x1)}]
      set height [expr {abs($y2 - $y1)}]
      dict set lengths $net [expr {[dict get $lengths $net] + abs($width - $height) / double($dbu)}]
    }
  }
  close $handle
  if {![dict size $lengths]} { error "crosstalk_spacing: no net in $path" }
  return $lengths
}

# The post-tree step gives the wide rule at five times the spacing by a net's span, which misses nets that
# the router leads round the SRAM column: in run 52, a scan enable net of 165 um span routed over 760 um,
# and a SRAM feed net of 183 um over 622 um, came out over the crosstalk bound until the repair stage routed
# them again. Every net of the check's classes whose global route runs over the same 150 um takes the rule
# here. Returns the nets newly ruled.
proc space_long_routes {class_nets lengths limit_um} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule lrx_wide_far] eq "NULL"} {
    create_ndr -name lrx_wide_far -width *2 -spacing *5
  }
  set rule [$block findNonDefaultRule lrx_wide_far]
  set ruled {}
  foreach net $class_nets {
    set name [$net getName]
    if {![dict exists $lengths $name] || [dict get $lengths $name] <= $limit_um} continue
    if {[$net getNonDefaultRule] eq $rule} continue
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $net setNonDefaultRule $rule
    $net setDoNotTouch $held
    lappend ruled $net
  }
  return $ruled
}
