# Trees below the clock gates, built before the clock tree
#
# The tree builder puts an H-tree of its own below each gate, five levels for 63 registers, and then delays the
# rest of the tree to match. With revision F's 43 gates that left the clock-stage tree 0.6 to 1.0 ns later than
# revision E's (runs revf-t3 and revf-x2). Here each gate with up to GATE_TREE_MAX_LOADS loads gets the fewest
# levels that the fanout limit allows: one level of buffers for up to 64 loads, two for up to 512, with leaf groups of at most 120 um, and a driver
# beside the gate where it would drive more than two buffers, since the gate's own output is weak. The loads are
# grouped by recursive bisection, and each buffer stands at the middle of its group. The builder then makes the
# trees of clk, pclk and the larger gates, balances the gates' clock pins against the other registers, and keeps
# these trees as they are.

set block [ord::get_db_block]
set fanout 8
set level_cells {sg13g2_buf_8 sg13g2_buf_16}
set dbu [$block getDbUnitsPerMicron]
set level_spans [list [expr {120 * $dbu}] [expr {500 * $dbu}] [expr {2000 * $dbu}]]

# Groups of at most $limit loads spanning at most $span (half the perimeter of their box, in database units),
# by recursive bisection along the longer side of their box
proc gate_tree_groups {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= 1 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {max(2, ($count + $limit - 1) / $limit)}]
  set cut [expr {max(1, int(round($count * ($groups / 2) / double($groups))))}]
  return [concat [gate_tree_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                 [gate_tree_groups [lrange $sorted $cut end] $limit $span]]
}

proc gate_tree_pin {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc gate_tree_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  utl::error FLW 985 "no clock gate of $::env(CLOCK_GATE_CELLS) found"
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]

set tree_cells {}
set tree_nets {}
set builder_nets {}
set index 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {[llength [$gated getITerms]] - 1 > $::env(GATE_TREE_MAX_LOADS)} {
    lappend builder_nets [$gated getName]
    continue
  }
  set items {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend items [concat [list $iterm] [gate_tree_pin $iterm]]
    }
  }
  if {[llength $items] == 0} {
    utl::error FLW 986 "clock gate [$gate getName] drives nothing"
  }
  set loads [llength $items]
  foreach item $items {
    [lindex $item 0] disconnect
  }

  # Levels from the loads up
  set level 0
  while {[llength $items] > $fanout || ($level == 0 && [llength [gate_tree_groups $items $fanout [lindex $level_spans 0]]] > 1)} {
    set master [[ord::get_db] findMaster [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]]
    incr level
    set next {}
    set group_index 0
    set span [lindex $level_spans [expr {min($level - 1, [llength $level_spans] - 1)}]]
    foreach group [gate_tree_groups $items $fanout $span] {
      set name "gate_tree_${index}_${level}_${group_index}"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      set sum_x 0.0
      set sum_y 0.0
      foreach item $group {
        [lindex $item 0] connect $net
        set sum_x [expr {$sum_x + [lindex $item 1]}]
        set sum_y [expr {$sum_y + [lindex $item 2]}]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      gate_tree_place $buffer $x $y
      [$buffer findITerm X] connect $net
      lappend next [list [$buffer findITerm A] $x $y]
      lappend tree_cells $name
      lappend tree_nets "${name}_net"
      incr group_index
    }
    set items $next
  }

  # The gate at the middle of what it drives, with a driver where it drives more than two buffers
  set sum_x 0.0
  set sum_y 0.0
  foreach item $items {
    set sum_x [expr {$sum_x + [lindex $item 1]}]
    set sum_y [expr {$sum_y + [lindex $item 2]}]
  }
  set x [expr {$sum_x / [llength $items]}]
  set y [expr {$sum_y / [llength $items]}]
  if {$level > 0 && [llength $items] > 2} {
    set name "gate_tree_${index}_driver"
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    foreach item $items {
      [lindex $item 0] connect $net
    }
    [$driver findITerm X] connect $net
    gate_tree_place $driver $x $y
    set items [list [list [$driver findITerm A] $x $y]]
    lappend tree_cells $name
    lappend tree_nets "${name}_net"
  }
  foreach item $items {
    [lindex $item 0] connect $gated
  }
  gate_tree_place $gate $x $y
  lassign [$gate getLocation] gate_x gate_y
  utl::info FLW 987 [format "clock gate %s at (%.1f, %.1f) um: %d loads in %d levels below it" [$gate getName] \
    [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $loads $level]
  incr index
}
detailed_placement

# The builder and repair keep these trees as built
if {[llength $tree_cells] > 0} {
  set_dont_touch [get_cells $tree_cells]
  set_dont_touch [get_nets $tree_nets]
}
utl::info FLW 988 "trees below [expr {[llength $gates] - [llength $builder_nets]}] clock gates: [llength $tree_cells] buffers; the builder's: $builder_nets"

# The builder's trees: the clocks' own nets and those of the larger gates
set ::env(CTS_ARGS) "-clk_nets {clk pclk $builder_nets} $::env(CTS_ARGS)"
