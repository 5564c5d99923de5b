# DOUT capture registers in the rows next to their SRAM's pin edge, after global placement

source $::env(FLOW_DIR)/capture_registers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOORPLAN_HALO) * $dbu)}]
set depth $::env(CAPTURE_ROWS)

# Row segments by their lower edge
set row_height 0
array unset segments
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
  set row_height [$box dy]
}
set row_ys [lsort -integer [array names segments]]

# Lowest free site at or right of x in a row that holds the cell whole, or -1
proc free_site {y x width} {
  upvar 1 segments segments cursor cursor
  set best -1
  foreach segment [lsort -integer -index 0 $segments($y)] {
    lassign $segment x0 x1 orient site
    set start [expr {max($x, $cursor($y), $x0)}]
    set start [expr {$x0 + (($start - $x0 + $site - 1) / $site) * $site}]
    if {$start + $width <= $x1} {
      return [list $start $orient]
    }
  }
  return [list $best R0]
}

set moved 0
set farthest 0.0
foreach macro [sram_macros] {
  set box [$macro getBBox]
  set pairs [sram_captures $macro]
  if {[llength $pairs] == 0} {
    utl::error FLW 940 "no capture registers found behind the DOUT pins of [$macro getName]"
  }

  # The pins lie on the edge nearer the channel: the lower one for R0, the upper one for MX
  set pin_box [[lindex $pairs 0 0] getBBox]
  set facing_down [expr {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]}]
  if {$facing_down} {
    set candidates {}
    foreach y [lsort -integer -decreasing $row_ys] {
      if {$y + $row_height <= [$box yMin] - $halo} {
        lappend candidates $y
      }
    }
  } else {
    set candidates {}
    foreach y $row_ys {
      if {$y >= [$box yMax] + $halo} {
        lappend candidates $y
      }
    }
  }
  set candidates [lrange $candidates 0 [expr {$depth - 1}]]
  array unset cursor
  foreach y $candidates {
    set cursor($y) 0
  }

  # Left to right along the pins, each flop into the nearest row that still has room at its pin
  set ordered {}
  foreach pair $pairs {
    lassign $pair pin flop
    set pin_box [$pin getBBox]
    lappend ordered [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $flop]
  }
  foreach item [lsort -integer -index 0 $ordered] {
    lassign $item pin_x flop
    set width [[$flop getMaster] getWidth]
    set target [expr {$pin_x - $width / 2}]
    set best {}
    set index 0
    foreach y $candidates {
      lassign [free_site $y $target $width] x orient
      if {$x >= 0} {
        set cost [expr {abs($x - $target) + $index * $row_height}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
      incr index
    }
    if {$best eq {}} {
      utl::error FLW 941 "no room for [$flop getName] next to [$macro getName]"
    }
    lassign $best cost x y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    set cursor($y) [expr {$x + $width}]
    set distance [expr {(abs($x + $width / 2 - $pin_x) + ($facing_down ? [$box yMin] - $y - $row_height : $y - [$box yMax])) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    incr moved
  }
}

utl::info FLW 942 [format "%d capture registers placed at their SRAM pin edges, at most %.1f um from the pin" $moved $farthest]
