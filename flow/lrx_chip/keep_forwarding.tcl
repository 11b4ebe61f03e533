# Forwarded clock cells stay as the RTL has them

# The delay gates and the drive buffer of dac_clk_out and ret_clk_out look like spare buffers to the
# placer's repairs, which removed them. Their delay centres the output windows, so they are kept.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *u_clock_forward.* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
if {$kept != 8} { error "keep_forwarding: expected 8 forwarded clock cells, found $kept" }
puts "keep_forwarding: $kept forwarded clock cells kept"
