# SRAM placement of revision G: two bank pairs facing the replay channel, u_peel at the west end of the lower bank
# row, and the schedule pair, table and dense core on either side of the solver band (FLOORPLAN_ARRANGEMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set arrangement $::env(FLOORPLAN_ARRANGEMENT)
set channel $::env(FLOORPLAN_CHANNEL)
set halo $::env(FLOORPLAN_HALO)
set side_gap $::env(FLOORPLAN_SIDE_GAP)
set back_gap $::env(FLOORPLAN_BACK_GAP)

proc find_macro {unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "expected one macro under $unit, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach unit {u_bank0 u_bank1 u_bank2 u_bank3 u_sched0 u_sched1 u_peel u_rng u_dense} {
  set macro($unit) [find_macro $unit]
  set master [$macro($unit) getMaster]
  set width($unit) [expr {[$master getWidth] / double($dbu)}]
  set height($unit) [expr {[$master getHeight] / double($dbu)}]
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# The row under the lower banks stands back to back with them, east of u_peel, pins facing south. The other
# pair lies on the south edge facing north, so that the solver band runs between the two.
switch $arrangement {
  A {
    set under {u_sched0 u_sched1}
    set south {u_rng u_dense}
  }
  B {
    set under {u_rng u_dense}
    set south {u_sched0 u_sched1}
  }
  default {
    utl::error FLW 907 "no macro arrangement $arrangement"
  }
}
set under_x [snap_up [expr {$core_x0 + $width(u_peel) + $side_gap}] $core_x0 $site_width]
set second_x [snap_up [expr {$under_x + $width([lindex $under 0]) + $side_gap}] $core_x0 $site_width]

# Bank columns: the gap between the east and west banks lies over the gap in the row under them, so that the
# solver band's nets reach the channel through one straight passage
set bank_east $second_x
set bank_west [expr {$bank_east - $side_gap - $width(u_bank2)}]
set bank_west [expr {$core_x0 + floor(($bank_west - $core_x0) / $site_width + 1e-6) * $site_width}]

# Upper banks on the north edge facing south, lower banks facing north across the channel
set north_y [snap_down [expr {$core_y1 - $height(u_bank0)}] $core_y0 $row_height]
set south_y [snap_down [expr {$north_y - $channel - $height(u_bank2)}] $core_y0 $row_height]
set placement [list \
  u_bank0 $bank_west $north_y R0 \
  u_bank1 $bank_east $north_y R0 \
  u_bank2 $bank_west $south_y MX \
  u_bank3 $bank_east $south_y MX]

# u_peel hangs below the lower bank row, its pins facing the solver band
set peel_y [snap_down [expr {$south_y + $height(u_bank2) - $height(u_peel)}] $core_y0 $row_height]
lappend placement u_peel $core_x0 $peel_y R0

set x $under_x
foreach unit $under {
  set y [snap_down [expr {$south_y - $back_gap - $height($unit)}] $core_y0 $row_height]
  lappend placement $unit $x $y R0
  set x [snap_up [expr {$x + $width($unit) + $side_gap}] $core_x0 $site_width]
}
set x $core_x0
foreach unit $south {
  lappend placement $unit $x $core_y0 MX
  set x [snap_up [expr {$x + $width($unit) + $side_gap}] $core_x0 $site_width]
}

foreach {unit x y orientation} $placement {
  place_macro -macro_name [$macro($unit) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($unit) setPlacementStatus FIRM
}

# Issue window
# The issue logic gathers at the channel's west end, where the fetch's nets come up past u_peel, so the channel
# from the west edge to the middle of the lower west bank is kept at lower density
if {[info exists ::env(ISSUE_WINDOW_DENSITY)]} {
  set box2 [$macro(u_bank2) getBBox]
  set box0 [$macro(u_bank0) getBBox]
  create_blockage -max_density $::env(ISSUE_WINDOW_DENSITY) -region [list \
    $core_x0 \
    [expr {[$box2 yMax] / double($dbu) + $halo}] \
    [expr {([$box2 xMin] + [$box2 xMax]) / 2.0 / $dbu}] \
    [expr {[$box0 yMin] / double($dbu) - $halo}]]
}

# South-east corner
# The register file, the APB unit and the crossing fill the corner east of the south row by the south pins, and
# global routing overflowed at its edge (trial revg-p3), so it is kept at lower density too
if {[info exists ::env(SOUTH_EAST_DENSITY)]} {
  set south_east_x0 $core_x0
  foreach unit $south {
    set box [$macro($unit) getBBox]
    set south_east_x0 [expr {max($south_east_x0, [$box xMax] / double($dbu) + $halo)}]
  }
  set box [$macro([lindex $under 1]) getBBox]
  create_blockage -max_density $::env(SOUTH_EAST_DENSITY) -region [list \
    $south_east_x0 $core_y0 $core_x1 [expr {[$box yMin] / double($dbu) - $halo}]]
}
