# Core reset tree: the synchronizer's output reaches its sinks through a planned buffer tree of at most eight
# loads a buffer, built by location after global placement, in place of the fanout chains that timing repair
# builds on a net of some 3,300 loads

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fanout 8
set level_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Synchronizer flop and its output net
set driver {}
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_TREE_DRIVER) [$inst getName]]} {
    lappend driver $inst
  }
}
if {[llength $driver] != 1} {
  utl::error FLW 960 "expected one reset synchronizer flop matching $::env(RESET_TREE_DRIVER), found [llength $driver]"
}
set root_net {}
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    set root_net [$iterm getNet]
  }
}

# Sinks behind the buffers that synthesis put on the net. Any other cell is a sink, such as the inverters and
# gates of revision F's clock enables, which are open while the reset is asserted.
proc reset_sinks {net} {
  set sinks {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [reset_sinks [$output getNet]] more_sinks more_buffers
          lappend sinks {*}$more_sinks
          lappend buffers {*}$more_buffers
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return [list $sinks $buffers]
}

lassign [reset_sinks $root_net] sinks buffers
set removed [llength $buffers]
foreach iterm $sinks {
  $iterm disconnect
}
foreach buffer $buffers {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $buffer
}

# Groups of at most eight by recursive bisection along the longer side of their box
proc split_groups {items limit} {
  set count [llength $items]
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set cut [expr {int(round($count * ($groups / 2) / double($groups)))}]
  return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
                 [split_groups [lrange $sorted $cut end] $limit]]
}

proc pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc place_at {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x) - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y) - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Levels from the sinks up, one buffer at the middle of each group
set items [lmap iterm $sinks {concat [list $iterm] [pin_location $iterm]}]
set level 0
set tree_cells {}
set tree_nets {}
while {[llength $items] > $fanout} {
  set cell [lindex $level_cells [expr {min($level, [llength $level_cells] - 1)}]]
  set master [[ord::get_db] findMaster $cell]
  incr level
  set next {}
  set index 0
  foreach group [split_groups $items $fanout] {
    set name "reset_tree_${level}_${index}"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      [lindex $item 0] connect $net
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    place_at $buffer $x $y
    [$buffer findITerm X] connect $net
    lappend next [list [$buffer findITerm A] $x $y]
    lappend tree_cells $name
    lappend tree_nets "${name}_net"
    incr index
  }
  set items $next
}

# Root buffer beside the synchronizer
set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $level_cells end]] reset_tree_root]
set root_out [odb::dbNet_create $block reset_tree_root_net]
foreach item $items {
  [lindex $item 0] connect $root_out
}
[$root findITerm X] connect $root_out
[$root findITerm A] connect $root_net
set box [$driver getBBox]
place_at $root [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
lappend tree_cells reset_tree_root
lappend tree_nets reset_tree_root_net [$root_net getName]

# Fanout and slew repair would buffer the tree's long nets again into chains, so its cells and nets are kept
# as built. Each level's drive is sized for eight loads across its group.
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets $tree_nets]
utl::info FLW 962 "core reset tree: [llength $sinks] sinks, $removed buffers of synthesis removed, [llength $tree_cells] buffers in [expr {$level + 1}] levels"
