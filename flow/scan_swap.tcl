# Scan flops in place of plain ones, and the clock gates' test enables, ahead of the power grid

set block [ord::get_db_block]
set db [ord::get_db]

# Scan enable: the partition's port, or the core side of the chip's pad
set enable_net ""
set enable_term [$block findBTerm scan_en]
if {$enable_term ne "NULL" && [$enable_term getNet] ne "NULL"} {
  set enable_net [$enable_term getNet]
}
set pad [$block findInst u_pads.u_pad_scan_en]
if {$pad ne "NULL"} {
  set enable_net [[$pad findITerm p2c] getNet]
}
if {$enable_net eq "" || $enable_net eq "NULL"} {
  error "scan: no scan enable net"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return "NULL"
}

# Synthesis ties an inferred gate's test enable low, directly or through buffers that share one tie cell
proc tied_low {net} {
  while {$net ne "NULL"} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return 0 }
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_tielo" $master]} { return 1 }
    if {![string match "sg13g2_buf_*" $master]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Buffers and tie cells that drive nothing after the reconnection go
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [driver $net]
    if {$inst eq "NULL"} { return }
    set master [[$inst getMaster] getName]
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_tie*" $master]} { return }
    set input [expr {[string match "sg13g2_buf_*" $master] ? [[$inst findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Flop swap
# Until the chains are stitched after placement, each scan input is held on the flop's own output.
set twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
set gates 0
set released {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $twins $master]} {
    # The scan twin has two more pins, so the flop is built anew under its own name
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
    dict for {pin net} $nets {
      [$flop findITerm $pin] connect $net
    }
    if {$group ne "NULL"} {
      $group addInst $flop
    }
    set output [[$flop findITerm Q] getNet]
    if {$output eq "NULL"} {
      set output [[$flop findITerm Q_N] getNet]
    }
    [$flop findITerm SCD] connect $output
    [$flop findITerm SCE] connect $enable_net
    incr swapped
  } elseif {$master eq "sg13g2_slgcp_1"} {
    # Gates that synthesis inferred have their test enable tied low; shift needs them open
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net eq "NULL" || [tied_low $net]} {
      $test_enable disconnect
      $test_enable connect $enable_net
      if {$net ne "NULL"} { lappend released $net }
      incr gates
    }
  }
}
foreach net [lsort -unique $released] {
  remove_unloaded $net
}
puts "scan: $swapped flops swapped, $gates inferred clock gates opened by [$enable_net getName]"

# Every clock gate must open in shift, or its registers miss the shift clock. Synthesis can put a buffer of
# its own between the scan enable and an instantiated gate's test enable (a buf_8 ahead of the return
# lane's coarse gate), so the enable is followed back through buffers.
proc from_enable {net enable_net} {
  while {$net ne "NULL" && $net ne $enable_net} {
    set inst [driver $net]
    if {$inst eq "NULL" || ![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  expr {$net eq $enable_net}
}

set shut {}
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm SCE] getNet]
  if {$net eq $enable_net} continue
  if {[from_enable $net $enable_net]} {
    incr buffered
  } else {
    lappend shut [$inst getName]
  }
}
if {$buffered > 0} {
  puts "scan: $buffered clock gates take the scan enable through buffers"
}
if {[llength $shut]} {
  error "scan: [llength $shut] clock gates do not open in shift: [join [lrange $shut 0 4] {, }]"
}

set plain 0
foreach inst [$block getInsts] {
  if {[string match "sg13g2_df*" [[$inst getMaster] getName]]} { incr plain }
}
if {$plain > 0} {
  error "scan: $plain plain flops left"
}
