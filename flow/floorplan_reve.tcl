# After the macros of revision E: revision A's pin script at this outline's coordinates, then the east corridor.
#
# The strip east of the schedule pair is 82 um of rows here (430 um in revisions A to D). Beside the lower
# schedule macro it is the only way, with the gap between the bank and schedule macros, for wires between the
# channel and the south band. In the floorplan trial, the placer spread issue and fetch logic out of the channel
# down that strip into the south band and the south-east corner, and the wires back up to the channel
# overflowed the strip's vertical tracks. The strip beside the lower schedule macro is therefore kept free of
# cells, for routing alone.
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(FLOORPLAN_HALO)
set core [$block getCoreArea]
lassign [macro_box u_sched1] - sched1_y0 sched1_x1 sched1_y1
create_blockage -region [list [expr {$sched1_x1 + $halo}] [expr {$sched1_y0 - $halo}] \
  [expr {[$core xMax] / double($dbu)}] [expr {$sched1_y1 + $halo}]]
