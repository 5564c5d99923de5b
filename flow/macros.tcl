# SRAM placement of tonlesap_fec: the bank quad and schedule pair around the replay channel, solver memories along the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set channel $::env(FLOORPLAN_CHANNEL)
set halo $::env(FLOORPLAN_HALO)
set gap $::env(FLOORPLAN_GAP)

# Macros by unit
# Each wrapper holds exactly one macro, found by its master's class under the wrapper's instance name.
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

# Sites up from the core's west edge, rows down from its south edge
proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Columns of the quad and the schedule pair
set bank_west $core_x0
set bank_east [snap_up [expr {$bank_west + $width(u_bank0) + $gap}] $core_x0 $site_width]
set schedule_x [snap_up [expr {$bank_east + $width(u_bank1) + $gap}] $core_x0 $site_width]

# North row, pin edge down toward the channel
set north_y [snap_down [expr {$core_y1 - $height(u_bank0)}] $core_y0 $row_height]
set schedule_north_y [snap_down [expr {$core_y1 - $height(u_sched0)}] $core_y0 $row_height]

# Row below the channel, mirrored so that the pin edge faces up
set south_y [snap_down [expr {$north_y - $channel - $height(u_bank2)}] $core_y0 $row_height]

# The schedule pair keeps its outer edges flush with the banks', which widens its part of the channel
# by the difference in macro height. The issue window gets that room.
set placement [list \
  u_bank0  $bank_west  $north_y          R0 \
  u_bank1  $bank_east  $north_y          R0 \
  u_sched0 $schedule_x $schedule_north_y R0 \
  u_bank2  $bank_west  $south_y          MX \
  u_bank3  $bank_east  $south_y          MX \
  u_sched1 $schedule_x $south_y          MX]

# Solver memories on the south edge, pins up
set x $core_x0
foreach unit {u_peel u_rng u_dense} {
  lappend placement $unit $x $core_y0 MX
  set x [snap_up [expr {$x + $width($unit) + $gap}] $core_x0 $site_width]
}

foreach {unit x y orientation} $placement {
  place_macro -macro_name [$macro($unit) getName] -location [list $x $y] -orientation $orientation -exact
  $macro($unit) setPlacementStatus FIRM
}

# Issue window
# The part of the channel between the schedule macros is kept at lower density, to leave room for the
# issue-loop change after netlist freeze, or for routing alone in a revision without that reserve.
if {[info exists ::env(ISSUE_WINDOW_DENSITY)]} {
  set issue_density $::env(ISSUE_WINDOW_DENSITY)
  set box0 [$macro(u_sched0) getBBox]
  set box1 [$macro(u_sched1) getBBox]
  set issue_region [list \
    [expr {[$box0 xMin] / double($dbu)}] \
    [expr {[$box1 yMax] / double($dbu) + $halo}] \
    [expr {[$box0 xMax] / double($dbu)}] \
    [expr {[$box0 yMin] / double($dbu) - $halo}]]
  create_blockage -region $issue_region -max_density $issue_density
}

# Bank channel and channel mouths
# The lanes and crossbar between the bank pin rows, and the traffic between them, the issue and fetch logic
# and egress, fill the replay channel's horizontal tracks. Logic packed in the bank channel, where the
# channel meets the gaps between the bank and schedule macros, and where it opens into the east strip took
# global routing past the tracks that detailed routing can fill, so these are placed at lower density.
set mouth_density $::env(CHANNEL_MOUTH_DENSITY)
set bank_box [$macro(u_bank1) getBBox]
set south_box [$macro(u_bank3) getBBox]
set schedule_box [$macro(u_sched0) getBBox]
set schedule_south_box [$macro(u_sched1) getBBox]
create_blockage -max_density $::env(BANK_CHANNEL_DENSITY) -region [list \
  $core_x0 \
  [expr {[$south_box yMax] / double($dbu) + $halo}] \
  [expr {[$bank_box xMax] / double($dbu) - $halo}] \
  [expr {[$bank_box yMin] / double($dbu) - $halo}]]
create_blockage -max_density $mouth_density -region [list \
  [expr {[$bank_box xMax] / double($dbu) - $halo}] \
  [expr {[$south_box yMax] / double($dbu) + $halo}] \
  [expr {[$schedule_box xMin] / double($dbu) + $halo}] \
  [expr {[$bank_box yMin] / double($dbu) - $halo}]]
create_blockage -max_density $mouth_density -region [list \
  [expr {[$schedule_box xMax] / double($dbu) + $halo}] \
  [expr {[$schedule_south_box yMax] / double($dbu) + $halo}] \
  [expr {[$schedule_box xMax] / double($dbu) + $halo + $::env(CHANNEL_MOUTH_LENGTH)}] \
  [expr {[$schedule_box yMin] / double($dbu) - $halo}]]
