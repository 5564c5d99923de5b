# Clock balance with revision A: buffers in front of the clk tree's root until the mean clock arrival at the
# registers reaches revision A's at the same stage. The chip times the block's ports against that arrival, so a
# new layout in the same slot keeps it within 0.1 ns. The tree builder alone landed 0.46 ns early for revision D.
# All clk registers move together, so skew, the macro bounds and the internal paths stay as they are.

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set corner [lindex [lmap scene [sta::scenes] {$scene name}] 0]
set target $::env(CLOCK_BALANCE_TARGET)
set master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_CELL)]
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
utl::info FLW 991 [format "clk mean arrival at the registers %.3f ns (%s), target %.3f ns" $mean $corner $target]
set added 0
set delay 0.0

# A buffer goes in while the shortfall is more than half of the last buffer's delay
while {$target - $mean > ($added ? $delay / 2 : 0.05)} {
  set before $mean
  set name "clock_balance_$added"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK

  # Every load of the port net moves behind the new buffer
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $root_x $root_y
  $buffer setPlacementStatus PLACED
  incr added

  estimate_parasitics -placement
  set mean [mean_clock_arrival clk $corner]
  set delay [expr {$mean - $before}]
  utl::info FLW 992 [format "%s: mean %.3f ns, %.3f ns added" $name $mean $delay]
  if {$added >= 12} {
    utl::error FLW 993 "12 buffers in front of the clk root and the target is not reached"
  }
}
utl::info FLW 994 [format "clock balance: %d buffers, mean %.3f ns against %.3f ns" $added $mean $target]
