# After the macros of revision E: revision A's pin script at this outline's coordinates, then the channel region
source $::env(FLOW_DIR)/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo $::env(FLOORPLAN_HALO)
set core [$block getCoreArea]

# Channel logic stays in the channel
# Replay, ingress, egress and the memory wrappers talk to the bank and schedule pin rows and to the west and
# east pins, all at the channel. From the placer's start in the middle of the die, which lies in the lower
# macro row here, part of them went to the south band, and their wires back to the channel overflowed the gaps
# between the macros. Global placement keeps them, with the top-level cells that connect mostly to them, in a
# region over the channel, the strip beside the upper schedule macro and the east strip down to the south band.
proc channel_member {name} {
  foreach pattern $::env(CHANNEL_UNITS) {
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
  } elseif {[string first . $name] > 0} {
    dict set side $name other
  }
}

# Top-level cells join the side that most of their neighbours are on, in a few rounds for chains of them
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

lassign [macro_box u_sched1] - sched1_y0 sched1_x1 channel_y0
set region [odb::dbRegion_create $block channel_logic]
odb::dbBox_create $region [$core xMin] [expr {round($channel_y0 * $dbu)}] [$core xMax] [$core yMax]
odb::dbBox_create $region [expr {round(($sched1_x1 + $halo) * $dbu)}] [expr {round(($sched1_y0 - $halo) * $dbu)}] \
  [$core xMax] [expr {round($channel_y0 * $dbu)}]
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

utl::info FLW 905 "channel region: $members cells of $::env(CHANNEL_UNITS), $glue of them top-level"
