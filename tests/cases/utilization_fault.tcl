# core of the final database grown by two rows and sixteen sites, about half
# a point of utilization, which the rounding of the floorplan cannot give
read_db $::env(ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set x_high [expr {[$core xMax] + 16 * [$site getWidth]}]
set y_high [expr {[$core yMax] + 2 * [$site getHeight]}]
$core set_xhi $x_high
$core set_yhi $y_high
$block setCoreArea $core
write_db $::env(FAULT_ODB)
