# Floorplan checks and scan swap, after the die is made

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The core must be the one that the floorplan script sized
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
lassign $::env(CORE_AREA) x0 y0 x1 y1
if {abs($core_width - ($x1 - $x0)) > 1.0 || abs($core_height - ($y1 - $y0)) > 4.0} {
  utl::error FLW 900 "core is $core_width x $core_height um, the floorplan asked for [expr {$x1 - $x0}] x [expr {$y1 - $y0}]"
}

# Scan flops go in now, because the swap breaks once the power grid is built
source $::env(FLOW_DIR)/scan_swap.tcl
