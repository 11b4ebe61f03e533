# Nets that the crosstalk report holds to its bound, by class: clock, async, scan_en and test_mode

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

proc pass_through {master} {
  regexp {^sg13g2_(buf|inv|dlygate)} $master
}

proc mark {net class} {
  if {[$net getSigType] in {POWER GROUND}} return
  dict set ::classes [$net getName] $class 1
}

# A glitch on a buffer's input reaches its output, so each class takes whole buffer trees
proc mark_forward {net class} {
  if {[dict exists $::classes [$net getName] $class]} return
  mark $net $class
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [master_of $iterm]
    if {[pass_through $master] || [string match sg13g2_IOPadIn* $master]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          mark_forward [$output getNet] $class
        }
      }
    }
  }
}

proc mark_backward {net class} {
  if {[dict exists $::classes [$net getName] $class]} return
  mark $net $class
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set master [master_of $iterm]
    set inputs {}
    if {[pass_through $master]} {
      set inputs {A}
    } elseif {[string match sg13g2_mux2* $master]} {
      set inputs {A0 A1}
    }
    foreach name $inputs {
      set input [[$iterm getInst] findITerm $name]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        mark_backward [$input getNet] $class
      }
    }
  }
}

# Classes, into ::classes (net name to a set of classes)
# Clock nets are the timer's clock network. The test mode and scan enable classes are the trees of their
# ports. Asynchronous nets end on a set or clear pin, or on a lane's reset request, and reach back through
# buffers and the reset selects' data inputs.
proc net_classes {} {
  set ::classes [dict create]
  set block [ord::get_db_block]
  set async_pins {RESET_B SET_B rst_req_n}
  foreach net [$block getNets] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $name in $async_pins} {
        mark_backward $net async
      }
      if {[sta::is_clock [sta::db_to_sta_pin $iterm]]} {
        mark $net clock
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    set net [$bterm getNet]
    if {$port in {scan_en test_mode}} { mark_forward $net $port }
    if {$port eq "rst_n"} { mark_forward $net async }
    if {[sta::is_clock [sta::get_port_pin [get_ports $port]]]} { mark_forward $net clock }
  }
}
