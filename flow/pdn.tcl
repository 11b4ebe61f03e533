# Power grid of the lane partition and of the chip

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}

if {$::env(DESIGN_NAME) eq "lrx_lane"} {
  # Lane: rails tied up to TopMetal1 stripes, which are the partition's supply pins
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
  add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
  add_pdn_stripe -grid lane -layer TopMetal1 -width 2.2 -pitch 25.2 -offset 6.0
  add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
  return
}

# Pad ring supplies
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core ring and straps, fed from the VDD and VSS pads
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 5.0 -spacings 2.0 -core_offsets 4.5 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -halo 2.0 -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Lanes: TopMetal2 straps of the core grid land on their TopMetal1 pins
define_pdn_grid -name lane -macro -cells lrx_lane -halo 2.0 -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
