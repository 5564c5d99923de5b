# Pin placement of revision G: revision A's edges, layers and order at this outline's coordinates, with ingress west
# and egress east at the replay channel and the rest on the south edge east of the south macro row

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set halo $::env(FLOORPLAN_HALO)

proc macro_box {unit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${unit}\[./\]" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                   [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
  }
  utl::error FLW 902 "no macro under $unit"
}

# Ports in bus order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {$matched eq {}} {
      utl::error FLW 903 "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Even spacing of a list of pins along one edge, between two coordinates
proc spread {names edge from to die_x1} {
  set count [llength $names]
  set step [expr {($to - $from) / ($count + 1)}]
  set index 1
  foreach name $names {
    set along [expr {$from + $index * $step}]
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $along] -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list $die_x1 $along] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $along 0] -force_to_die_boundary }
    }
    incr index
  }
}

# Replay channel between the bank rows, inside the halos
# Pins beside u_peel's halo got input buffers that the legalizer put 540 um away, below u_peel (run revg-p10)
lassign [macro_box u_bank2] - - - channel_y0
lassign [macro_box u_bank0] - channel_y1
set channel_y0 [expr {$channel_y0 + $halo}]
set channel_y1 [expr {$channel_y1 - $halo}]

# Ingress enters at the west end of the channel, egress leaves the east strip at the same height
spread [ports {s_axis_tvalid s_axis_tlast s_axis_tready s_axis_tdata*}] west $channel_y0 $channel_y1 $die_x1
spread [ports {m_axis_tvalid m_axis_tlast m_axis_tready m_axis_tdata*}] east $channel_y0 $channel_y1 $die_x1

# South pins east of the south macro row, clocks and resets nearest the middle of the die
set south_x0 0
foreach unit {u_rng u_dense u_sched0 u_sched1} {
  lassign [macro_box $unit] x0 y0 x1
  if {$y0 < $halo} {
    set south_x0 [expr {max($south_x0, $x1 + $halo)}]
  }
}
set south_x1 [expr {$die_x1 - $halo}]
spread [ports {clk rst_n scan_en scan_in* scan_out* pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* \
                apb_pwdata* apb_prdata* apb_pready apb_pslverr}] south $south_x0 $south_x1 $die_x1

# Every port must have its pin by now
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 904 "port [$bterm getName] has no pin"
  }
}
