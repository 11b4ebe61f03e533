# Metal-only ECO on release 2.0's routed chip: the sample format select from spare cells

read_db $::env(LRX_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set changed_nets [dict create]
set taken [dict create]
set max_fanout 8

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "eco: no cell $name in the start database" }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name in the start database" }
  return $net
}

proc pin_net {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst" }
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: $inst/$pin is not connected" }
  return $net
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc note_net {net} {
  if {[$net getSigType] ni {POWER GROUND}} { dict set ::changed_nets [$net getName] 1 }
}

proc sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

# Trees and repair cells are dont_touch; the flags are lifted only for the change of one pin
proc connect {inst_name pin net} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
  set inst_held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $inst_held
  note_net $net
  if {[sinks $net] > $::max_fanout} { error "eco: [$net getName] would drive [sinks $net] pins" }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} { error "eco: could not create net $name" }
  note_net $net
  return $net
}

# A spare cell is taken only while every input is still on its set's tie
proc take {inst_name purpose} {
  set inst [find_inst $inst_name]
  if {![string match lrx_spare* $inst_name]} { error "eco: $inst_name is not a spare cell" }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ![string match lrx_spare*_low [$net getName]]} {
      error "eco: spare $inst_name is already in use ([[$iterm getMTerm] getName] on [$net getName])"
    }
  }
  dict set ::taken $inst_name $purpose
}

# Inverters between a tree's net and the first cell up the tree that is neither a buffer nor an inverter
proc tree_parity {net} {
  set parity 0
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set parity [expr {1 - $parity}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $parity
}

# The leaf of a buffer tree nearest a cell that can take one more sink and carries the reference net's
# polarity, since some trees end in inverting leaves for active-high loads
proc leaf_near {pattern inst_name reference} {
  lassign [centre_of [find_inst $inst_name]] x y
  set parity [tree_parity $reference]
  set best ""
  set best_distance 1e18
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]] || [sinks $net] >= $::max_fanout} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre_of [$iterm getInst]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance && [tree_parity $net] == $parity} {
        set best_distance $distance
        set best $net
      }
    }
  }
  if {$best eq ""} { error "eco: no leaf of $pattern with room near $inst_name" }
  return $best
}

# A new flop goes into a chain just ahead of a flop on its own clock leaf, so that the hop into that flop
# keeps to one leaf and the hop into the new flop is the one that existed before
proc join_chain {flop ahead_of} {
  set scan_in [pin_net $ahead_of SCD]
  connect $flop SCD $scan_in
  set scan_out [[[find_inst $flop] findITerm Q] getNet]
  if {$scan_out eq "NULL"} { error "eco: $flop has no output net" }
  connect $ahead_of SCD $scan_out
  set scan_enable [leaf_near lrx_scan_en_level1_*_out $flop [pin_net $ahead_of SCE]]
  connect $flop SCE $scan_enable
  lappend ::chain_edits [list $flop $ahead_of]
}

set chain_edits {}
foreach {layer adjustment} $::env(LRX_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(LRX_LAYERS) -clock $::env(LRX_CLOCK_LAYERS)
global_route -start_incremental

# CONTROL bit 3 and its write path
# Synthesis kept bit 3 of CONTROL as a flop on the register's gated leaf with its input tied low, and
# removed the unused held and captured data bits behind it. Those two take spare flops of set 0 on the
# leaves of their neighbours, and the flop of bit 3 takes the captured bit in place of its tie. Their
# outputs carry the registers' names, as the crossings of the other bits name them.
set data_hold lrx_spare00_flop1
set access_data lrx_spare00_flop0
set hold_mux lrx_spare00_mux0
set hold_enable lrx_spare00_nor0
take $data_hold {u_control.u_spi_slave.data_hold[3]}
take $access_data {u_control.u_spi_slave.access_data[3]}
take $hold_mux "data_hold\[3\] load select"
take $hold_enable "data_hold\[3\] load enable"

set data_hold_net [new_net {u_control.u_spi_slave.data_hold\[3\]}]
connect $data_hold Q $data_hold_net
connect $data_hold CLK [pin_net {u_control.u_spi_slave.data_hold\[7\]$_DFFE_PN0P_} CLK]
connect $data_hold RESET_B [leaf_near lrx_rst_n_level1_*_out $data_hold \
  [pin_net {u_control.u_spi_slave.data_hold\[7\]$_DFFE_PN0P_} RESET_B]]

# The held data bits load from the shift register at a write frame's last edge, as nor(read_frame, _0018_)
# selects for the others; that select already drives eight pins, so set 0 builds its own
set enable_net [new_net lrx_meco_data_hold_load]
connect $hold_enable A [pin_net u_control.u_spi_slave._0434_ A]
connect $hold_enable B [pin_net u_control.u_spi_slave._0434_ B]
connect $hold_enable Y $enable_net
set hold_next [new_net lrx_meco_data_hold_3_next]
connect $hold_mux A0 $data_hold_net
connect $hold_mux A1 [pin_net {u_control.u_spi_slave.shift_in\[2\]$_DFF_PN0_} Q]
connect $hold_mux S $enable_net
connect $hold_mux X $hold_next
connect $data_hold D $hold_next

set access_data_net [new_net {u_control.u_spi_slave.access_data\[3\]}]
connect $access_data Q $access_data_net
connect $access_data CLK [pin_net {u_control.u_spi_slave.access_data\[6\]$_DFFE_PN0P_} CLK]
connect $access_data RESET_B [leaf_near lrx_reset_core_level1_*_out $access_data \
  [pin_net {u_control.u_spi_slave.access_data\[6\]$_DFFE_PN0P_} RESET_B]]
connect $access_data D $data_hold_net

set control_flop {u_control.u_registers.control\[3\]$_DFFE_PN0P_}
set freed_tie NULL
foreach iterm [[pin_net $control_flop D] getITerms] {
  if {[$iterm isOutputSignal]} { set freed_tie [$iterm getInst] }
}
if {[[$freed_tie getMaster] getName] ne "sg13g2_tielo"} { error "eco: CONTROL bit 3 is not tied low in the start" }
connect $control_flop D $access_data_net

join_chain $data_hold {u_control.u_spi_slave.data_hold\[7\]$_DFFE_PN0P_}
join_chain $access_data {u_control.u_spi_slave.access_data\[6\]$_DFFE_PN0P_}

# Crossing to the DAC region
# CONTROL bit 3 runs about 1.9 mm to the DAC output registers, repeated by a buffer of set 1 beside it and
# by the buffers of the channel and column-edge sets on the way.
set crossing_net [pin_net $control_flop Q]
set repeaters {lrx_spare01_buffer0 lrx_spare11_buffer0 lrx_spare21_buffer0 lrx_spare22_buffer0}
set stage 0
foreach repeater $repeaters {
  take $repeater "offset_binary repeater $stage"
  connect $repeater A $crossing_net
  set crossing_net [new_net lrx_meco_offset_binary_$stage]
  connect $repeater X $crossing_net
  incr stage
}

# Synchronizer and bit 15's mux
# Both stages take the flops of set 5 on the leaf of the upper DAC output registers, bit 15's among them,
# and the toggle's rst_n-only reset. Bit 15 leaves through two inverters of the timing repair; the mux
# takes the first one's input and output and, through a buffer, drives the second, so the port sees bit 15
# inverted while the select is 1 and the hold path of the register, which taps the first inverter, stays as it was.
set first_stage lrx_spare05_flop0
set last_stage lrx_spare05_flop1
set select_invert lrx_spare05_inverter0
set select_gate lrx_spare05_nor0
set format_mux lrx_spare05_mux1
take $first_stage "u_path.u_dac_out.u_format_sync.stage_first"
take $last_stage "u_path.u_dac_out.u_format_sync.stage_last"
take $select_invert "format select, inverted synchronizer output"
take $select_gate "format select, held off by test_mode"
take $format_mux "dac_d\[15\] format mux"

set output_register {u_path.u_dac_out.dac_d\[15\]$_DFFE_PN0P_}
set dac_leaf [pin_net $output_register CLK]

# The toggle's clear is a buf_4 leaf 430 um south of set 5; stretched there it took 0.37 of the supply in
# crosstalk, so a buffer of set 4 beside the toggle drives the synchronizer's clear
set count_buffer lrx_spare04_buffer0
take $count_buffer "u_path.u_dac_out.u_format_sync clear driver"
connect $count_buffer A [pin_net "u_path.u_dac_out.underflow_toggle\$_DFFE_PN0P_" RESET_B]
set count_reset [new_net lrx_meco_format_sync_clear]
connect $count_buffer X $count_reset
foreach flop [list $first_stage $last_stage] {
  connect $flop CLK $dac_leaf
  connect $flop RESET_B $count_reset
}
connect $first_stage D $crossing_net
set first_net [new_net u_path.u_dac_out.u_format_sync.stage_first]
connect $first_stage Q $first_net
connect $last_stage D $first_net
set last_net [new_net u_path.u_dac_out.u_format_sync.stage_last]
connect $last_stage Q $last_net

set inverted_net [new_net lrx_meco_format_select_n]
connect $select_invert A $last_net
connect $select_invert Y $inverted_net
set select_net [new_net u_path.u_dac_out.format_select]
connect $select_gate A $inverted_net
connect $select_gate B [leaf_near lrx_test_mode_level1_*_out $select_gate [pin_net u_scan.out_mux_0 S]]
connect $select_gate Y $select_net

set first_inverter rebuffer8684
set second_inverter rebuffer8683
if {[pin_net $first_inverter A] ne [pin_net $output_register Q] ||
    [pin_net $second_inverter A] ne [pin_net $first_inverter Y]} {
  error "eco: bit 15 does not leave through $first_inverter and $second_inverter"
}
set inverted_sample [pin_net $first_inverter Y]
set mux_net [new_net lrx_meco_dac_d_15_format]
connect $format_mux A0 $inverted_sample
connect $format_mux A1 [pin_net $output_register Q]
connect $format_mux S $select_net
connect $format_mux X $mux_net

# The second inverter is 290 um up the column, too far for the mux to drive on the port's path (0.59 ns at
# the slow corner), so a buffer of the set drives that wire
set format_buffer lrx_spare05_buffer1
take $format_buffer "dac_d\[15\] format mux driver"
connect $format_buffer A $mux_net
set driven_net [new_net lrx_meco_dac_d_15_format_buffered]
connect $format_buffer X $driven_net
connect $second_inverter A $driven_net

# Both stages go into the chain between bit 15 and bit 12, on the same leaf, the first stage ahead of the last
join_chain $last_stage {u_path.u_dac_out.dac_d\[12\]$_DFFE_PN0P_}
join_chain $first_stage $last_stage

# Repair inverters that drive nothing
# Their inputs go to the nearest set's low tie, and they join the spare cells.
set joined {}
foreach name {rebuffer8773 rebuffer8834} {
  set inst [find_inst $name]
  set output [[$inst findITerm Y] getNet]
  if {$output ne "NULL" && [sinks $output] > 0} { error "eco: $name drives [sinks $output] pins" }
  lassign [centre_of $inst] x y
  set best_distance 1e18
  foreach tie [$block getInsts] {
    if {![string match lrx_spare*_tie_low [$tie getName]]} continue
    lassign [centre_of $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $tie
    }
  }
  set tie_net [[$best findITerm L_LO] getNet]
  set ::max_fanout 1000
  connect $name A $tie_net
  set ::max_fanout 8
  regexp {lrx_spare([0-9]+)_} [$best getName] -> set_number
  lappend joined [list [scan $set_number %d] $name [[$inst getMaster] getName] \
    "timing-repair inverter that drove nothing, input on [$tie_net getName]"]
}
lassign [centre_of $freed_tie] x y
lappend joined [list 0 [$freed_tie getName] [[$freed_tie getMaster] getName] \
  "low tie of CONTROL bit 3, freed when the bit took its data"]

# Routing of the changed nets
# Clears, scan enable and test-mode nets that were stretched to a spare cell take three times the spacing,
# as the trees' upper nets do, since the crosstalk bound holds on them
foreach name [dict keys $changed_nets] {
  if {![regexp {^lrx_(rst_n|reset_[a-z_]+|scan_en|test_mode)_level1_[0-9]+_out$|^lrx_meco_format_sync_clear$} $name]} continue
  set net [$block findNet $name]
  if {[$net getNonDefaultRule] eq "NULL"} {
    assign_ndr -ndr lrx_spaced3 -net $name
    puts "eco: $name takes the spaced rule"
  }
}
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $taken] spare cells taken, [dict size $changed_nets] nets to route again"
global_route -end_incremental
lassign [split $::env(LRX_LAYERS) -] bottom top
detailed_route -output_drc $::env(LRX_REPORT_DIR)/route_drc.rpt -bottom_routing_layer $bottom \
  -top_routing_layer $top -verbose 1
check_antennas

# Spare cells taken and joined, and the chains' new hops
set out [open $::env(LRX_REPORT_DIR)/spare_taken.txt w]
puts $out "# Spare cells taken by the metal-only ECO, written by eco/metal_eco.tcl: instance purpose"
dict for {name purpose} $taken { puts $out "$name $purpose" }
close $out
set out [open $::env(LRX_REPORT_DIR)/spare_joined.txt w]
puts $out "# Cells that join the spare list, written by eco/metal_eco.tcl: set instance master reason"
foreach line $joined { puts $out [join $line " "] }
close $out
set out [open $::env(LRX_REPORT_DIR)/chain_edits.txt w]
puts $out "# Scan flops added by the metal-only ECO, written by eco/metal_eco.tcl: new flop, the flop it goes ahead of"
foreach edit $chain_edits { puts $out [join $edit " "] }
close $out
set out [open $::env(LRX_REPORT_DIR)/changed_nets.txt w]
puts $out "# Nets routed again by the metal-only ECO, written by eco/metal_eco.tcl"
foreach name [lsort [dict keys $changed_nets]] { puts $out $name }
close $out

write_db $::env(LRX_ECO_ODB)
puts "eco: done, [llength [$block getInsts]] cells"
