# Layer capacity for global routing
# The strips beside the SRAM column are sized for their crossing nets on the upright layers, and the
# column's edge cuts into the strip's first gcells, so Metal2 and Metal4 keep all their tracks there.
# Metal3 and Metal5 keep the platform's adjustment.
set_global_routing_layer_adjustment Metal2 0.0
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.05

# Clock nets that reach no register or macro clock pin, the trees' trunks, keep to Metal4 and Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Antenna cells at the lane partitions' edges

# The lanes' abstracts carry no antenna figures, so a net that crosses a lane's edge can break the rule in
# the GDS while the router's own check passes. Every lane input gets a diode beside its pin, and every gate
# that a lane output drives gets one beside that gate. A diode also joins the held nets of the trees.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc lane_diode {net x y} {
  upvar diodes diodes
  set block [ord::get_db_block]
  set name lrx_lane_antenna$diodes
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] $name]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$inst findITerm A] connect $net
  $net setDoNotTouch $held
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  incr diodes
}

foreach lane [$block getInsts] {
  if {[[$lane getMaster] getName] ne "lrx_lane"} continue
  foreach pin [$lane getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$pin isInputSignal]} {
      set box [$pin getBBox]
      lane_diode $net [$box xMin] [$box yMin]
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] eq $lane || ![$load isInputSignal]} continue
        set box [[$load getInst] getBBox]
        lane_diode $net [$box xMax] [$box yMin]
      }
    }
  }
}
puts "pre_global_route: $diodes antenna cells at the lanes' edges"
global_connect
detailed_placement
check_placement
