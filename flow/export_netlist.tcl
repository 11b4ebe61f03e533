# Netlist of a placed level, for the equivalence check; bond pads, corners and I/O fillers have no logic

read_db $::env(LRX_ODB)
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $::env(LRX_NETLIST)
