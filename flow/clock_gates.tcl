# Clock gates to the middle of the clock pins that they drive, before the clock tree
#
# The placer leaves a clock gate where its enable logic is, since the gated clock's fanout is not weighed.
# In revision E the engine's gate landed in the south band, about 1,300 um from its registers in the channel,
# and the tree behind it took 1.2 to 1.9 ns, which made the whole tree later than revision A's. Each gate goes
# to the median of its loads' places, and detailed placement makes that legal.

set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    utl::error FLW 980 "clock gate [$inst getName] drives nothing"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set middle [expr {[llength $xs] / 2}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 981 [format "clock gate %s from (%.1f, %.1f) to (%.1f, %.1f) um, beside %d loads" [$inst getName] \
    [expr {$old_x / double($dbu)}] [expr {$old_y / double($dbu)}] [expr {[lindex $xs $middle] / double($dbu)}] \
    [expr {[lindex $ys $middle] / double($dbu)}] [llength $xs]]
  incr moved
}
if {$moved == 0} {
  utl::error FLW 982 "no clock gate of $::env(CLOCK_GATE_CELLS) found"
}
detailed_placement

source $::env(FLOW_DIR)/cts_pre.tcl
