# SRAM clock leaves: the tree builder gives each macro a leaf buffer of its own, at the same depth as the
# capture registers' leaves, so that a macro can be clocked up to 20 ps after its earliest capture register.
# Such a leaf buffer, where the macro comes within 20 ps of its first capture register at a corner, is fed one
# level higher up the tree, from a net with room for one more load. That clocks the macro about one buffer delay
# early, which the skew limit leaves room for, while the others keep their place.

source $::env(FLOW_DIR)/capture_registers.tcl
set margin 0.02

proc midway_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set at [string first "(clk ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 10}] end] %f:%f early late] != 2} {
    utl::error FLW 975 "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Leaves whose macro comes too near its capture registers at some corner
set near {}
foreach macro [sram_macros] {
  foreach pair [sram_captures $macro] {
    lassign $pair dout flop
    set port [lindex [split [[$dout getMTerm] getName] _] 0]
    lappend captures([$macro getName],$port) [get_pins "[$flop getName]/CLK"]
  }
}
foreach key [array names captures] {
  lassign [split $key ,] name port
  foreach scene [sta::scenes] {
    set macro_time [midway_arrival [get_pins $name/${port}_CLK] $scene]
    set first [tcl::mathfunc::min {*}[lmap pin $captures($key) {midway_arrival $pin $scene}]]
    if {$macro_time > $first - $margin} {
      lappend near "$name/${port}_CLK"
    }
  }
}

set block [ord::get_db_block]
set max_fanout 8

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc net_loads {net} {
  return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

# Another net at the level of a full one: the output of a buffer on its driver's input net with room for a load,
# the nearest to the leaf within reach. The reach is the 400 um that the flow asks the builder to keep between its
# buffers, so the leaf gets no longer wire than the tree's own.
proc sibling_with_room {upper leaf max_fanout} {
  set driver [net_driver $upper]
  if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return ""
  }
  lassign [$leaf getLocation] x y
  set best ""
  set best_distance [expr {400 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach load [[[$driver findITerm A] getNet] getITerms] {
    set sibling [$load getInst]
    if {[$load isOutputSignal] || $sibling eq $driver} {
      continue
    }
    if {![string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
      continue
    }
    set net [[$sibling findITerm X] getNet]
    if {$net eq "NULL" || [net_loads $net] >= $max_fanout} {
      continue
    }
    lassign [$sibling getLocation] sibling_x sibling_y
    set distance [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
    if {$distance <= $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

set moved {}
set beside {}
set kept {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set leaf [net_driver [$iterm getNet]]
    if {$leaf eq "" || ![string match sg13g2_buf_* [[$leaf getMaster] getName]]} {
      utl::error FLW 970 "[$inst getName]/[[$iterm getMTerm] getName] has no leaf buffer"
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal] && ![[[$load getInst] getMaster] isBlock]} {
        utl::error FLW 972 "leaf [$leaf getName] of [$inst getName] also clocks [[$load getInst] getName]"
      }
    }
    set done [expr {[$leaf getName] in $moved || [$leaf getName] in $kept}]
    if {$done || "[$inst getName]/[[$iterm getMTerm] getName]" ni $near} {
      continue
    }

    # One level up: the net that feeds the buffer which feeds this leaf
    set leaf_input [$leaf findITerm A]
    set parent [net_driver [$leaf_input getNet]]
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      utl::error FLW 973 "leaf [$leaf getName] of [$inst getName] is not fed by a tree buffer"
    }
    set upper [[$parent findITerm A] getNet]

    # A full net above hands the leaf to a sibling net, which clocks the macro about as early as the full one
    # would. Without one the leaf stays where it is, since two levels up could clock the macro past the skew
    # limit, and the clock report after the tree judges how late that macro is.
    if {[net_loads $upper] >= $max_fanout} {
      set full $upper
      set upper [sibling_with_room $full $leaf $max_fanout]
      if {$upper eq ""} {
        set clocked {}
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isOutputSignal]} {
            lappend clocked [[$load getInst] getName]
          }
        }
        utl::warn FLW 974 "net [$full getName] above leaf [$leaf getName] of [join [lsort -unique $clocked] {, }]\
          has no room for another load, nor has a sibling net within reach; the leaf stays"
        lappend kept [$leaf getName]
        continue
      }
      lappend beside "[$leaf getName] on [$upper getName]"
    }
    $leaf_input disconnect
    $leaf_input connect $upper
    lappend moved [$leaf getName]
  }
}
utl::info FLW 971 "[llength $moved] SRAM clock leaves fed one level up the tree: $moved"
if {[llength $beside] > 0} {
  utl::info FLW 977 "[llength $beside] of them from a sibling net of a full one: [join $beside {, }]"
}
estimate_parasitics -placement
