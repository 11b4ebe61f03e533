# Hand-off constraints of one level, mode and corner, which read without the sign-off helper

foreach lib $::env(LRX_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LRX_NETLIST)
link_design $::env(LRX_TOP)
read_spef $::env(LRX_SPEF)

# The helper that the constraints source, and the commands that it adds
set text [read [set file [open $::env(LRX_SDC)]]][close $file]
set before [info commands]
set helpers {}
foreach {line helper} [regexp -all -inline -line {^[ \t]*source[ \t]+(\S+)[ \t]*$} $text] {
  if {$helper ne $::env(LRX_SDC_HELPER)} {
    error "[file tail $::env(LRX_SDC)] sources $helper, which is not the sign-off helper"
  }
  source $helper
  lappend helpers $helper
}
set added [lmap command [info commands] { expr {$command in $before ? [continue] : $command} }]

# The core period of the grade, which a functional SDC otherwise takes from the environment
set period $::env(LRX_HANDOFF_PERIOD)
if {$period ne ""} {
  set ::LRX_CORE_PERIOD $period
}

# Port budgets count from the mean clock arrival, so the helper is asked on the built trees at this corner
set ::clock_tree_built 1
read_sdc $::env(LRX_SDC)
set_propagated_clock [all_clocks]

proc sdc_word {value} {
  if {![sta::is_object $value]} {
    return $value
  }
  switch [sta::object_type $value] {
    Pin { return "\[get_pins {[get_full_name $value]}\]" }
    Port { return "\[get_ports {[get_full_name $value]}\]" }
    Clock { return [get_name $value] }
  }
  error "helper returned a [sta::object_type $value]"
}

set resolved {}
foreach {call command clock} [regexp -all -inline {\[(at_mean_arrival|mean_clock_arrival)\s+(\w+)\]} $text] {
  if {$command eq "at_mean_arrival"} {
    set value "\[list [join [lmap word [at_mean_arrival $clock] { sdc_word $word }]]\]"
  } else {
    set value [format %.4f [mean_clock_arrival $clock]]
  }
  dict set resolved $call $value
  puts "handoff sdc: $call is $value"
}
set text [string map $resolved $text]
set text [regsub -all -line {^[ \t]*source[ \t]+\S+[ \t]*\n\n?} $text ""]

# The period's lookup gives way to the grade's value, so that the file reads without LRX_CORE_PERIOD
set lookup [string first "if \{\[info exists ::LRX_CORE_PERIOD\]\}" $text]
if {$lookup >= 0} {
  if {$period eq ""} {
    error "[file tail $::env(LRX_SDC)] reads LRX_CORE_PERIOD, and no grade's period was given"
  }
  set check [string first "LRX_CORE_PERIOD is not a period in ns" $text $lookup]
  set last [expr {$check < 0 ? -1 : [string first "\n\}\n" $text $check]}]
  if {$last < 0} {
    error "[file tail $::env(LRX_SDC)]: the end of the period's lookup was not found"
  }
  # The comment above the lookup goes with it
  set comment [string last "\n# Core clock period" $text $lookup]
  if {$comment >= 0 && [string first "\n\n" $text $comment] > $lookup} {
    set lookup [expr {$comment + 1}]
  }
  set text [string replace $text $lookup [expr {$last + 2}] \
    "# Core clock period of the $::env(LRX_GRADE) MHz grade\nset ::lrx_core_period $period\n"]
  puts "handoff sdc: core period fixed at $period ns"
}
if {[regexp {LRX_CORE_PERIOD} [regsub -all -line {^\s*#.*$} $text ""]]} {
  error "[file tail $::env(LRX_SDC)] still reads LRX_CORE_PERIOD"
}

# No command of the helper may be left
set code [regsub -all -line {^\s*#.*$} $text ""]
foreach command $added {
  if {[regexp "\\m[regsub -all {\W} $command {\\&}]\\M" $code]} {
    error "[file tail $::env(LRX_SDC)] still calls $command of the helper"
  }
}

set out [open $::env(LRX_HANDOFF_SDC) w]
set grade [expr {$period eq "" ? "every grade" : "the $::env(LRX_GRADE) MHz grade (core_clk $period ns)"}]
puts $out "# Hand-off constraints, $::env(LRX_MODE) mode of $grade at the $::env(LRX_CORNER) corner: written by flow/write_handoff_sdc.tcl"
puts $out "# from [file tail $::env(LRX_SDC)], for the routed netlist with its parasitics at this corner."
if {[dict size $resolved]} {
  puts $out "# The sign-off helper's mean clock arrivals are resolved here, on the built clock trees at this corner."
}
puts $out ""
puts -nonewline $out $text
puts $out "\n# Routed views\nset_propagated_clock \[all_clocks\]"
close $out
puts "handoff sdc: wrote $::env(LRX_HANDOFF_SDC), [llength $helpers] helper(s) dropped, [dict size $resolved] call(s) resolved"
