# After the macros of revision G: the pins, then the region that keeps the channel logic in the channel
source $::env(FLOW_DIR)/pins_revg.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(FLOORPLAN_HALO)
set core [$block getCoreArea]

proc channel_member {name} {
  foreach pattern $::env(CHANNEL_EXCLUDE) {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  foreach pattern $::env(CHANNEL_UNITS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Cells of CHANNEL_JOIN go with the side that most of their neighbours are on, as top-level cells do
proc channel_neighbour {name} {
  foreach pattern $::env(CHANNEL_JOIN) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set side {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[channel_member $name]} {
    dict set side $name channel
  } elseif {[string first . $name] > 0 && ![channel_neighbour $name]} {
    dict set side $name other
  }
}

# Top-level cells and those of CHANNEL_JOIN join the side that most of their neighbours are on, in a few rounds for chains of them
for {set round 0} {$round < 4} {incr round} {
  set joined 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $side $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set channel 0
    set other 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach neighbour [$net getITerms] {
        set neighbour_name [[$neighbour getInst] getName]
        if {$neighbour_name eq $name || ![dict exists $side $neighbour_name]} {
          continue
        }
        if {[dict get $side $neighbour_name] eq "channel"} {
          incr channel
        } else {
          incr other
        }
      }
    }
    if {$channel + $other > 0} {
      dict set side $name [expr {$channel > $other ? "channel" : "other"}]
      incr joined
    }
  }
  if {$joined == 0} {
    break
  }
}

# The region runs from the lower bank row's south edge to the north edge
lassign [macro_box u_bank2] - bank_y0
set region [odb::dbRegion_create $block channel_logic]
# The port buffers that the placer adds belong to no group, and the regions keep them out, so the regions leave a
# strip of PORT_STRIP along the west and east edges for them. Without it the input buffers of the west pins stood
# below u_peel, 550 um from their pins and from ingress (run revg-p12).
set strip [expr {round($::env(PORT_STRIP) * $dbu)}]
odb::dbBox_create $region [expr {[$core xMin] + $strip}] [expr {round($bank_y0 * $dbu)}] \
  [expr {[$core xMax] - $strip}] [$core yMax]
set group [odb::dbGroup_create $region channel_logic]
set members 0
set glue 0
dict for {name where} $side {
  if {$where eq "channel"} {
    $group addInst [$block findInst $name]
    incr members
    if {[string first . $name] < 0} {
      incr glue
    }
  }
}
utl::info FLW 905 "channel region: $members cells of $::env(CHANNEL_UNITS) $::env(CHANNEL_JOIN), $glue of them top-level"

# Ingress and egress at the channel's ends
# Ingress enters at the west pins and egress leaves at the east ones, but the placer drew ingress to the east end,
# next to egress and the register file (trials revg-fpB1, revg-fpA5, revg-fpB3). Held west of the middle of
# u_bank3, it stood in the middle of the channel, 1,400 um from its pins, and the buffers on its inputs took 0.40 mW
# against revision F's 0.08 mW (run revg-rec1); held west of the middle of u_bank2, 0.20 mW (run revg-p4), and
# west of the banks 0.09 to 0.19 mW (runs revg-p7, revg-p9), nearly all of it in the input buffers' wires. Ingress
# is held within INGRESS_WIDTH of the west edge, beside its pins, and egress east of the middle of u_bank3, at
# global placement.
proc end_region {name x0 x1 patterns} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [macro_box u_bank2] - y0
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        if {[$inst getGroup] ne "NULL"} {
          [$inst getGroup] removeInst $inst
        }
        $group addInst $inst
        incr count
        break
      }
    }
  }
  utl::info FLW 909 "$name region: $count cells of $patterns"
}

if {$::env(CHANNEL_WEST_UNITS) ne "" || $::env(CHANNEL_EAST_UNITS) ne ""} {
  lassign [macro_box u_bank2] west_x0 - west_x1
  lassign [macro_box u_bank3] east_x0 - east_x1
  set middle_west [expr {($west_x0 + $west_x1) / 2}]
  set middle_east [expr {($east_x0 + $east_x1) / 2}]
  set west_end [expr {min($west_x0, [$core xMin] / double($dbu) + $::env(INGRESS_WIDTH))}]
  end_region channel_west [expr {([$core xMin] + $strip) / double($dbu)}] $west_end $::env(CHANNEL_WEST_UNITS)
  end_region channel_east $middle_east [expr {([$core xMax] - $strip) / double($dbu)}] $::env(CHANNEL_EAST_UNITS)
}
