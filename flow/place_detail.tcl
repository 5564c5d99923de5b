# Timing repair on the global placement, then detailed placement without the issue window's blockage

# The detailed placer and the placement check take a partial blockage for a full one, which emptied the window.
# The blockages over the issue window, the bank channel and the channel mouths have done their work once
# global placement is over, so they are removed here for good.
set block [ord::get_db_block]
set windows 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr windows
  }
}
set expected [expr {[info exists ::env(ISSUE_WINDOW_DENSITY)] ? 4 : 3}]
if {$windows != $expected} {
  utl::error FLW 930 "expected $expected partial blockages, over the issue window, the bank channel and the channel mouths, found $windows"
}

source $::env(FLOW_DIR)/issue_padding.tcl

# Sizing and buffering only, so that the netlist keeps its logic for the equivalence proof and the ECOs
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_pin_swap

# Timing repair rebuffers the scan enable tree behind the capture registers, whose places are held,
# and left leaves with up to 16 loads, so the fanout limit is repaired again
repair_design
