# Timing repair on the global placement, then detailed placement without the issue window's blockage, revision G

# The detailed placer takes a partial blockage for a full one, so the issue window's and the south-east corner's
# are removed once global placement is over
set block [ord::get_db_block]
set windows 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr windows
  }
}
set expected [expr {[info exists ::env(SOUTH_EAST_DENSITY)] ? 2 : 1}]
if {$windows != $expected} {
  utl::error FLW 930 "expected $expected partial blockages, over the issue window and the south-east corner, found $windows"
}

source $::env(FLOW_DIR)/issue_padding.tcl

# Sizing and buffering only, so that the netlist keeps its logic for the equivalence proof and the ECOs
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_pin_swap

# Timing repair rebuffers the scan enable tree behind the capture registers, whose places are held,
# and left leaves with up to 16 loads, so the fanout limit is repaired again
repair_design
