# Scan chains stitched by location after the first global placement

set block [ord::get_db_block]
set db [ord::get_db]
set ::scan_block $block
set ::scan_db $db
set ::scan_new_cells 0

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock root and edge of a clock pin: back through buffers, inverters and clock gates to the first mux, pad
# or port. In shift every root carries core_clk, but each is its own tree.
proc clock_domain {net} {
  set inversions 0
  while {$net ne "NULL"} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return [list "port:[$net getName]" [expr {$inversions % 2 ? "neg" : "pos"}]]
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_buf_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_*lgcp_*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$inst getName] [expr {$inversions % 2 ? "neg" : "pos"}]]
    }
  }
  error "scan: clock pin without a net"
}

proc new_cell {master name reference x y} {
  set inst [odb::dbInst_create $::scan_block [$::scan_db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$reference ne "NULL" && [$reference getGroup] ne "NULL"} {
    [$reference getGroup] addInst $inst
  }
  incr ::scan_new_cells
  return $inst
}

# An output pin's net, made if the pin drives nothing yet
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $iterm connect $net
  }
  return $net
}

# A tie cell whose only load was moved off goes, with its net
proc release {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} return
  $iterm disconnect
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source ne "NULL" && [string match "sg13g2_tie*" [[[$source getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $net
    }
  }
}

set chip [expr {[$block findInst u_pads.u_pad_scan_en] ne "NULL"}]
set level [expr {$chip ? "lrx_chip" : "lrx_lane"}]

# Chain units: a flop, a synchronizer's two stages together, or a lane partition with its own chain
set units {}
set flops {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] $inst
  }
}
set paired {}
dict for {name inst} $flops {
  if {[dict exists $paired $name]} continue
  set members [list $inst]
  if {[string first "stage_first" $name] >= 0} {
    set last [string map {stage_first stage_last} $name]
    if {![dict exists $flops $last]} {
      error "scan: $name has no last stage"
    }
    lappend members [dict get $flops $last]
    dict set paired $last 1
  } elseif {[string first "stage_last" $name] >= 0} {
    set first [string map {stage_last stage_first} $name]
    if {[dict exists $flops $first]} continue
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  foreach member $members {
    if {[clock_domain [[$member findITerm CLK] getNet]] ne $domain} {
      error "scan: synchronizer $name has stages in two domains"
    }
  }
  lappend units [dict create members $members kind [lindex $domain 1] root [lindex $domain 0] \
    out_root [lindex $domain 0] out_edge [lindex $domain 1] weight [llength $members] \
    pair [expr {[llength $members] == 2}] xy [center $inst] clock [[$inst findITerm CLK] getNet]]
}

# The lanes' own chains come from the lane partition's chain file
if {$chip} {
  set lane_chains [file join [file dirname $::env(LRX_LEVEL_BUILD)] lrx_lane scan chains.txt]
  set handle [open $lane_chains]
  set lane_length ""
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "chain"} { set lane_length [lindex $line [expr {[lsearch $line length] + 1}]] }
  }
  close $handle
  if {$lane_length eq ""} {
    error "scan: no chain in $lane_chains"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lrx_lane"} continue
    set core_clock [[$inst findITerm core_clk] getNet]
    set domain [clock_domain $core_clock]
    lappend units [dict create members [list $inst] kind block root [$inst getName] \
      out_root [lindex $domain 0] out_edge [lindex $domain 1] weight $lane_length pair 0 \
      xy [center $inst] clock $core_clock]
  }
}

# Scan inputs and outputs: the level's ports, or the core side of the chip's lane data and DAC pads
set inputs {}
set outputs {}
if {$chip} {
  foreach lane {0 1 2 3} {
    set bits [expr {$lane < 3 ? {0 1 2 3 4} : {0}}]
    foreach bit $bits {
      set pad [$block findInst u_pads.u_pad_lane${lane}_d${bit}]
      lappend inputs [dict create port "lane${lane}_d\[$bit\]" net [[$pad findITerm p2c] getNet] \
        xy [center $pad] lane [expr {$bit == 0 ? "u_lane$lane" : ""}]]
    }
  }
  foreach bit [lsort -integer -decreasing {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}] {
    set pad [$block findInst u_pads.u_pad_dac_d$bit]
    lappend outputs [dict create port "dac_d\[$bit\]" pad $pad xy [center $pad]]
  }
} else {
  lappend inputs [dict create port scan_in net [[$block findBTerm scan_in] getNet] xy {0 0} lane ""]
  lappend outputs [dict create port scan_out pad NULL xy {0 0}]
}
proc by_height {a b} {
  return [expr {[lindex [dict get $b xy] 1] - [lindex [dict get $a xy] 1]}]
}
set inputs [lsort -command by_height $inputs]
set outputs [lsort -command by_height $outputs]
set chain_count [llength $inputs]

# Balance: chains take bands of the core from north to south, each chain's lane counted in its share
set lanes {}
set cells {}
foreach unit $units {
  if {[dict get $unit kind] eq "block"} {
    dict set lanes [dict get $unit root] $unit
  } else {
    lappend cells $unit
  }
}
set cells [lsort -command by_height $cells]
set total 0
foreach unit $units { incr total [dict get $unit weight] }
set chains {}
set taken 0
set index 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members {}
  set lane [dict get [lindex $inputs $chain] lane]
  if {$lane ne ""} {
    lappend members [dict get $lanes $lane]
    incr taken [dict get $lanes $lane weight]
  }
  set share [expr {round(double($total) * ($chain + 1) / $chain_count)}]
  while {$index < [llength $cells] && ($chain == $chain_count - 1 || $taken < $share)} {
    set unit [lindex $cells $index]
    lappend members $unit
    incr taken [dict get $unit weight]
    incr index
  }
  lappend chains $members
}

# A band's share of a small domain that holds only synchronizers would start its group on a first stage, so
# it joins the chain that holds most of that domain's plain flops
set plain_weight {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach unit [lindex $chains $chain] {
    if {![dict get $unit pair] && [dict get $unit kind] ne "block"} {
      dict incr plain_weight [list [dict get $unit root] $chain]
    }
  }
}
set home {}
dict for {key weight} $plain_weight {
  lassign $key root chain
  if {![dict exists $home $root] || $weight > [dict get $plain_weight [list $root [dict get $home $root]]]} {
    dict set home $root $chain
  }
}
set moved {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set kept {}
  foreach unit [lindex $chains $chain] {
    set root [dict get $unit root]
    if {[dict get $unit pair] && ![dict exists $plain_weight [list $root $chain]]} {
      if {![dict exists $home $root]} {
        error "scan: clock root $root holds only synchronizers"
      }
      dict lappend moved [dict get $home $root] $unit
    } else {
      lappend kept $unit
    }
  }
  lset chains $chain $kept
}
dict for {chain units_moved} $moved {
  lset chains $chain [concat [lindex $chains $chain] $units_moved]
}

# Serpentine through a group by strips, west to east in the first and last strip
set strip_height [expr {30 * [$block getDbUnitsPerMicron]}]
proc serpentine {group strip_height} {
  set low ""
  set high ""
  foreach unit $group {
    set y [lindex [dict get $unit xy] 1]
    if {$low eq "" || $y < $low} { set low $y }
    if {$high eq "" || $y > $high} { set high $y }
  }
  set strips [expr {max(1, int(round(double($high - $low) / $strip_height)))}]
  if {$strips % 2 == 0} { incr strips }
  set rows [lrepeat $strips {}]
  foreach unit $group {
    set y [lindex [dict get $unit xy] 1]
    set row [expr {min($strips - 1, int(double($high - $y) / max(1, $high - $low + 1) * $strips))}]
    lset rows $row [concat [lindex $rows $row] [list $unit]]
  }
  set order {}
  for {set row 0} {$row < $strips} {incr row} {
    set sorted [lsort -command {apply {{a b} {expr {[lindex [dict get $a xy] 0] - [lindex [dict get $b xy] 0]}}}} \
      [lindex $rows $row]]
    if {$row % 2} { set sorted [lreverse $sorted] }
    set order [concat $order $sorted]
  }
  return $order
}

# A synchronizer's first stage never takes scan data from another domain or a pad, so a group that starts
# after a domain change starts with a plain flop
proc plain_first {order} {
  set index 0
  while {$index < [llength $order] && [dict get [lindex $order $index] pair]} { incr index }
  if {$index == [llength $order]} {
    error "scan: a group holds only synchronizers"
  }
  return [concat [list [lindex $order $index]] [lreplace $order $index $index]]
}

# Order in a chain: its lane, then the main domain, then the other clock roots west to east, each root's
# rising-edge flops ahead of its falling-edge ones
set ordered {}
foreach members $chains {
  set lane {}
  set groups {}
  foreach unit $members {
    if {[dict get $unit kind] eq "block"} {
      set lane [list $unit]
    } else {
      dict lappend groups [list [dict get $unit root] [dict get $unit kind]] $unit
    }
  }
  set roots {}
  dict for {key group} $groups {
    set weight 0
    set x 0
    foreach unit $group {
      incr weight [dict get $unit weight]
      incr x [lindex [dict get $unit xy] 0]
    }
    set root [lindex $key 0]
    dict incr root_weight $root $weight
    dict set root_x $root [expr {$x / [llength $group]}]
    if {$root ni $roots} { lappend roots $root }
  }
  # On the lane, the root with falling-edge flops goes first, so that its last flop hands over half a cycle
  # early and no latch is needed; on the chip, the main root follows the lane
  set main ""
  foreach root $roots {
    if {$main eq "" || [dict get $root_weight $root] > [dict get $root_weight $main]} { set main $root }
  }
  if {!$chip} {
    foreach root $roots {
      if {[dict exists $groups [list $root neg]]} { set main $root }
    }
  }
  set others {}
  foreach root $roots {
    if {$root ne $main} { lappend others [list [dict get $root_x $root] $root] }
  }
  set others [lmap item [lsort -integer -index 0 $others] {lindex $item 1}]
  set order $lane
  foreach root [concat [list $main] $others] {
    foreach edge {pos neg} {
      if {![dict exists $groups [list $root $edge]]} continue
      set group [serpentine [dict get $groups [list $root $edge]] $strip_height]
      if {![llength $order] || [dict get [lindex $order end] out_root] ne $root} {
        set group [plain_first $group]
      }
      set order [concat $order $group]
    }
  }
  unset -nocomplain root_weight root_x
  lappend ordered $order
}

# Stitching, with a lockup latch where rising-edge flops of two clock roots meet
set lockups 0
set tie_high ""
set test_mode ""
if {$chip} {
  set test_mode [[[$block findInst u_pads.u_pad_test_mode] findITerm p2c] getNet]
}
file mkdir [file join $::env(LRX_LEVEL_BUILD) scan]
set chain_file [file join $::env(LRX_LEVEL_BUILD) scan chains.txt]
set handle [open $chain_file w]
puts $handle "# Scan chains of $level in shift order, written by flow/scan_stitch.tcl after global placement"
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [lindex $inputs $chain]
  set output [lindex $outputs $chain]
  set order [lindex $ordered $chain]
  set net [dict get $input net]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_net"]
    [$block findBTerm scan_in] connect $net
  }
  if {$chip} {
    # Test mode gates the scan input, so that functional timing sees no path from the lane data pads to the
    # first scan flop
    set first [lindex [dict get [lindex $order 0] members] 0]
    lassign [$first getLocation] x y
    set gate [new_cell sg13g2_and2_1 "u_scan.in_gate_$chain" $first $x $y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $test_mode
    set net [odb::dbNet_create $block "u_scan.in_$chain"]
    [$gate findITerm X] connect $net
  }
  set lines {}
  set length 0
  set previous ""
  foreach unit $order {
    if {$previous ne "" && [dict get $previous out_edge] eq "pos" && [dict get $unit kind] eq "pos" &&
        [dict get $previous out_root] ne [dict get $unit root]} {
      # Transparent while the launching clock is low, so the capturing root's flops see the old bit
      set launch [lindex [dict get $previous members] end]
      set clock [dict get $previous clock]
      if {[dict get $previous kind] ne "block"} {
        set clock [[$launch findITerm CLK] getNet]
      }
      lassign [$launch getLocation] x y
      set latch [new_cell sg13g2_dllrq_1 "u_scan.lockup_$lockups" $launch $x $y]
      set tie [new_cell sg13g2_tiehi "u_scan.lockup_tie_$lockups" $launch $x $y]
      set tie_net [odb::dbNet_create $block "u_scan.lockup_reset_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect $clock
      [$latch findITerm D] connect $net
      set net [odb::dbNet_create $block "u_scan.lockup_q_$lockups"]
      [$latch findITerm Q] connect $net

      # The latch comes in size 1 only, and its next flop can lie in another region: a buffer beside it
      # drives the way there (run 62: 0.83 ns of slew on a 390 um net from the latch)
      set drive [new_cell sg13g2_buf_4 "u_scan.lockup_drive_$lockups" $launch $x $y]
      [$drive findITerm A] connect $net
      set net [odb::dbNet_create $block "u_scan.lockup_out_$lockups"]
      [$drive findITerm X] connect $net
      lappend lines "latch u_scan.lockup_$lockups"
      incr lockups
    }
    foreach member [dict get $unit members] {
      if {[dict get $unit kind] eq "block"} {
        set pin [$member findITerm scan_in]
        release $pin
        $pin connect $net
        set net [output_net [$member findITerm scan_out] "u_scan.[$member getName]_out"]
        lappend lines "block [$member getName] [[$member getMaster] getName]"
      } else {
        set pin [$member findITerm SCD]
        $pin disconnect
        $pin connect $net
        set net [output_net [$member findITerm Q] "u_scan.[$member getName]_q"]
        lappend lines "[dict get $unit kind] [$member getName]"
      }
    }
    incr length [dict get $unit weight]
    set previous $unit
  }

  if {$chip} {
    # Test mode selects the chain at the DAC pad
    set pad [dict get $output pad]
    set pad_input [$pad findITerm c2p]
    set functional [$pad_input getNet]
    # Beside the output's driver, inside its region
    set source [[driver $functional] getInst]
    lassign [$source getLocation] x y
    set mux [new_cell sg13g2_mux2_1 "u_scan.out_mux_$chain" $source $x $y]
    $pad_input disconnect
    [$mux findITerm A0] connect $functional
    [$mux findITerm A1] connect $net
    [$mux findITerm S] connect $test_mode
    set pad_net [odb::dbNet_create $block "u_scan.out_pad_$chain"]
    [$mux findITerm X] connect $pad_net
    $pad_input connect $pad_net
  } else {
    # The port gets a buffer of its own, since the last flop's output is functional
    set port_net [[$block findBTerm scan_out] getNet]
    set source [driver $port_net]
    if {$source ne "NULL"} {
      set tie [$source getInst]
      if {![string match "sg13g2_tie*" [[$tie getMaster] getName]] || [llength [$port_net getITerms]] != 1} {
        error "scan: scan_out is driven by [$tie getName]"
      }
      odb::dbInst_destroy $tie
    }
    set last [lindex [dict get [lindex $order end] members] end]
    lassign [$last getLocation] x y
    set buffer [new_cell sg13g2_buf_2 "u_scan.out_buffer" $last $x $y]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $port_net
  }
  puts $handle "chain $chain in [dict get $input port] out [dict get $output port] length $length"
  foreach line $lines { puts $handle "  $line" }
  puts $handle "end"
  lappend lengths $length
}
close $handle

# Every scan flop must sit in exactly one chain
set stitched 0
foreach order $ordered {
  foreach unit $order {
    if {[dict get $unit kind] ne "block"} { incr stitched [dict get $unit weight] }
  }
}
if {$stitched != [dict size $flops]} {
  error "scan: $stitched of [dict size $flops] flops stitched"
}
global_connect
puts "scan: $chain_count chains of [join $lengths {, }] flops, $lockups lockup latches, $::scan_new_cells new cells, order in $chain_file"
