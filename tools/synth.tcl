# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl, settings from the environment

set top $::env(SYNTH_TOP)
set results $::env(SYNTH_RESULTS)
file mkdir $results

# Libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(SYNTH_LEFS)] {
  read_lef -library $lef
}

# Pad cells would serve as buffers, and the platform bars its other clock gate and the weak scan flop
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count $::env(SYNTH_THREADS)

# Registers stay as written, with the RTL's polarity, so that sign-off and the equivalence check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay apart, so that the floorplan can assign each to its region
set_flatten_separator .
if {$::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

# Clock gates with a test enable, for enables of four bits or more
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# Design
foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
# Constraints: the functional set in its synthesis form, then the level's additions for synthesis
set ::lrx_synthesis 1
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir /opt/signoff $sdc
}

# Outputs timed against a forwarded clock are left to layout: with ideal clocks the forwarded clock lacks
# its centring delay, the paths look 5 ns late, and the whole clock would be relaxed for them.
if {$::env(SYNTH_FORWARDED_OUTPUTS) ne ""} {
  set_false_path -to [get_ports $::env(SYNTH_FORWARDED_OUTPUTS)]
}

synthesize -effort medium -stages $results/stages
write_netlist -flat -paths $results/$top.v

report_cell_usage -flat
report_design_area
report_results
report_checks -path_count 5
