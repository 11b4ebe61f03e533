# Netlist and placement-estimated parasitics of a placed level, standing in for routed data in the own checks

read_db $::env(LRX_ODB)

# Liberty sets the units that the layers' RC is given in; the estimate is the same at every corner
read_liberty $::env(LRX_LIB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement -spef_file $::env(LRX_SPEF)

# Bond pads, corners and I/O fillers have no logic
set empty {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[string match "sg13g2_Filler*" $name] || [string match "bondpad*" $name] || $name eq "sg13g2_Corner"} {
      lappend empty $name
    }
  }
}
write_verilog -remove_cells $empty $::env(LRX_NETLIST)
