# Timing repair on the global placement, then detailed placement without the issue window's blockage

# The detailed placer and the placement check take a partial blockage for a full one, which emptied the window.
# The blockage has done its work once global placement is over, so it is removed here for good.
set block [ord::get_db_block]
set windows 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr windows
  }
}
if {$windows != 1} {
  utl::error FLW 930 "expected one partial blockage over the issue window, found $windows"
}

# Issue window cells keep a free site on each side, which the issue-loop change after netlist freeze can use
set_placement_padding -instances [get_cells u_replay.u_issue.*] -left 1 -right 1

# Sizing and buffering only, so that the netlist keeps its logic for the equivalence proof and the ECOs
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -skip_pin_swap
