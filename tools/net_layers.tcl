# The router's own layer range for named nets, sourced by flow/tree_cells.tcl: keeps the trees' wide nets on
# Metal4 and Metal5 as the clock trunks are kept
proc pnr_net_layers {layers nets} {
  if {[llength $nets]} { set_net_routing -layers $layers {*}$nets }
}
