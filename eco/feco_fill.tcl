# Fill after the functional ECO
# The start's fill comes back outside the windows of the change, and the chip's fill rules fill each window
# anew, at the rules' widest spacing inside its edge.

read_db $::env(LRX_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

set kept 0
set file [open $::env(LRX_FILLS)]
while {[gets $file line] >= 0} {
  lassign $line name x0 y0 x1 y1
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "feco_fill: no layer $name" }
  odb::dbFill_create $block 0 0 $layer $x0 $y0 $x1 $y1
  incr kept
}
close $file

# Windows are cut to the core, as the main flow's fill
set core [$block getCoreArea]
set core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }]
set margin $::env(LRX_FILL_MARGIN)
set windows 0
set file [open $::env(LRX_WINDOWS)]
while {[gets $file line] >= 0} {
  lassign $line x0 y0 x1 y1
  set x0 [expr {max($x0 + $margin, [lindex $core 0])}]
  set y0 [expr {max($y0 + $margin, [lindex $core 1])}]
  set x1 [expr {min($x1 - $margin, [lindex $core 2])}]
  set y1 [expr {min($y1 - $margin, [lindex $core 3])}]
  if {$x1 <= $x0 || $y1 <= $y0} continue
  density_fill -rules $::env(FILL_CONFIG) -area [list $x0 $y0 $x1 $y1]
  incr windows
}
close $file

puts "feco_fill: $kept fill shapes of the start kept, $windows windows filled, [llength [$block getFills]] fill shapes"
write_db $::env(LRX_FILL_ODB)
