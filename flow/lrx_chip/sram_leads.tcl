# SRAM clock lead over the bank read registers, bank by bank, with the read, input and hold slacks it moves
# Sourced into a session with the timing loaded, or run alone on a database (LRX_ODB, LRX_LIBS, LRX_SDC,
# LRX_PARASITICS, LRX_CORNER, LRX_REPORT).

proc sram_banks {} {
  set banks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x32_c2_bm_bist"} continue
    if {![regexp {u_bank([0-9]+)} [$inst getName] -> bank]} { error "sram_leads: no bank number in [$inst getName]" }
    lappend banks [list $bank $inst]
  }
  if {[llength $banks] != 8} { error "sram_leads: [llength $banks] SRAMs, 8 expected" }
  lsort -integer -index 0 $banks
}

# Registers that take a macro's read data, through buffers and inverters at most
proc read_registers {sram} {
  set registers {}
  set front {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend front [$output getNet] }
        }
      }
    }
  }
  lsort -unique $registers
}

proc clock_pin {inst} {
  foreach name {CLK A_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} { return [sta::db_to_sta_pin $iterm] }
  }
  error "sram_leads: no clock pin on [$inst getName]"
}

proc worst_slack {pins delay} {
  set paths [find_timing_paths -to $pins -path_delay $delay]
  if {![llength $paths]} { return "" }
  format %.3f [get_property [lindex $paths 0] slack]
}

# Rows of bank, SRAM clock arrival, mean read register clock arrival, lead, and the worst slack of the read
# (setup at the read registers), of the macro's inputs (setup) and of the read registers' hold
proc sram_lead_rows {} {
  set rows {}
  foreach item [sram_banks] {
    lassign $item bank sram
    set registers [read_registers $sram]
    if {[llength $registers] != 32} { error "sram_leads: bank $bank has [llength $registers] read registers" }
    set sram_arrival [get_property [clock_pin $sram] arrival_max_rise]
    set arrivals [lmap register $registers { get_property [clock_pin $register] arrival_max_rise }]
    set register_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set data_pins [lmap register $registers { sta::db_to_sta_pin [$register findITerm D] }]
    set inputs [lmap iterm [$sram getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [regexp {^A_(ADDR|DIN|MEN|WEN|REN)} [[$iterm getMTerm] getName]] \
        ? [sta::db_to_sta_pin $iterm] : [continue]}
    }]
    lappend rows [list $bank $sram_arrival $register_arrival [expr {$register_arrival - $sram_arrival}] \
      [worst_slack $data_pins max] [worst_slack $inputs max] [worst_slack $data_pins min] [worst_slack $inputs min]]
  }
  return $rows
}

proc sram_lead_report {tag} {
  set lines [list "$tag bank sram_clock_ns read_register_clock_ns lead_ns read_setup_ns input_setup_ns read_hold_ns input_hold_ns"]
  foreach row [sram_lead_rows] {
    lassign $row bank sram register lead read input hold input_hold
    lappend lines [format "%s %d %.3f %.3f %.3f %s %s %s %s" $tag $bank $sram $register $lead $read $input $hold $input_hold]
  }
  join $lines "\n"
}

if {[info exists ::env(LRX_ODB)] && [info exists ::env(LRX_REPORT)] && ![info exists ::lrx_sram_leads_library]} {
  read_db $::env(LRX_ODB)
  foreach lib $::env(LRX_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(LRX_SDC)
  set_propagated_clock [all_clocks]
  if {[string match *.spef $::env(LRX_PARASITICS)]} {
    read_spef $::env(LRX_PARASITICS)
  } else {
    estimate_parasitics -$::env(LRX_PARASITICS)
  }
  set text [sram_lead_report $::env(LRX_CORNER)]
  set out [open $::env(LRX_REPORT) w]
  puts $out $text
  close $out
  puts $text
}
