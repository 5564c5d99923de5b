# Clock balance of revision E with revision A: buffers in front of the clk tree's root until the mean clock
# arrival at the registers, at the clock-tree stage on estimated wires, reaches the target. Whole buffers of
# CLOCK_BALANCE_CELL go in while they stay at or below the target, then a fine step with another cell. Without
# a target the stage mean is only reported, which is how the target is derived (first pass).

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set port_net [[$block findBTerm clk] getNet]

set root ""
foreach iterm [$port_net getITerms] {
  set root [$iterm getInst]
}
if {$root eq ""} {
  utl::error FLW 990 "clk drives no tree root"
}
lassign [$root getLocation] root_x root_y

set mean [mean_clock_arrival clk $corner]
if {![info exists ::env(CLOCK_BALANCE_TARGET)] || $::env(CLOCK_BALANCE_TARGET) eq ""} {
  utl::info FLW 995 [format "clock balance: none, clk mean arrival at the registers %.3f ns (%s)" $mean $corner]
  return
}
set target $::env(CLOCK_BALANCE_TARGET)
utl::info FLW 991 [format "clk mean arrival at the registers %.3f ns (%s), target %.3f ns" $mean $corner $target]

proc balance_buffer {name master} {
  upvar 1 block block port_net port_net root_x root_x root_y root_y
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  return $buffer
}

# The buffer nearest the port is taken out again by moving the port's loads back onto the port net
proc remove_balance_buffer {buffer} {
  upvar 1 block block port_net port_net
  set net [[$buffer findITerm X] getNet]
  [$buffer findITerm A] disconnect
  [$buffer findITerm X] disconnect
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  estimate_parasitics -placement
}

# Whole steps
set coarse [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
set added 0
set delay 0.0
while {$target - $mean > $delay} {
  set before $mean
  set buffer [balance_buffer "clock_balance_$added" $coarse]
  set mean [mean_clock_arrival clk $corner]
  set delay [expr {$mean - $before}]
  incr added
  utl::info FLW 992 [format "clock_balance_%d (%s): mean %.3f ns, %.3f ns added" [expr {$added - 1}] \
    $::env(CLOCK_BALANCE_CELL) $mean $delay]
  if {$mean > $target} {
    remove_balance_buffer $buffer
    incr added -1
    set mean $before
    utl::info FLW 996 [format "clock_balance_%d taken out again: mean %.3f ns" $added $mean]
    break
  }
  if {$added >= 12} {
    utl::error FLW 993 "12 buffers in front of the clk root and the target is not reached"
  }
}

# Fine step
# A whole buffer adds about 0.12 ns, so the coarse chain stops up to that much short. Another cell in place of
# the last buffer, one more buffer of another cell, or both, give steps of a few hundredths; every pair is tried
# and the one that brings the mean nearest the target is kept.
set last [expr {$added > 0 ? [$block findInst "clock_balance_[expr {$added - 1}]"] : "NULL"}]
set choices [list {} {*}$::env(CLOCK_BALANCE_FINE_CELLS)]
set best [list $mean {} {}]
foreach swap [expr {$last ne "NULL" ? $choices : [list {}]}] {
  foreach extra $choices {
    if {$swap eq "" && $extra eq ""} {
      continue
    }
    if {$swap ne ""} {
      $last swapMaster [[ord::get_db] findMaster $swap]
      estimate_parasitics -placement
    }
    if {$extra ne ""} {
      set buffer [balance_buffer "clock_balance_$added" [[ord::get_db] findMaster $extra]]
    }
    set trial [mean_clock_arrival clk $corner]
    utl::info FLW 997 [format "fine step: last as %s, one more %s: mean %.3f ns" \
      [expr {$swap eq "" ? "-" : $swap}] [expr {$extra eq "" ? "-" : $extra}] $trial]
    if {abs($target - $trial) < abs($target - [lindex $best 0])} {
      set best [list $trial $swap $extra]
    }
    if {$extra ne ""} {
      remove_balance_buffer $buffer
    }
    if {$swap ne ""} {
      $last swapMaster $coarse
      estimate_parasitics -placement
    }
  }
}
lassign $best - swap extra
if {$swap ne ""} {
  $last swapMaster [[ord::get_db] findMaster $swap]
  estimate_parasitics -placement
}
if {$extra ne ""} {
  balance_buffer "clock_balance_$added" [[ord::get_db] findMaster $extra]
  incr added
}
set mean [mean_clock_arrival clk $corner]
utl::info FLW 999 [format "clock balance fine step: last as %s, one more %s, mean %.3f ns" \
  [expr {$swap eq "" ? "-" : $swap}] [expr {$extra eq "" ? "-" : $extra}] $mean]
utl::info FLW 994 [format "clock balance: %d buffers, mean %.3f ns against %.3f ns" $added $mean $target]
