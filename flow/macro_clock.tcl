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

set moved {}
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
    if {[$leaf getName] in $moved || "[$inst getName]/[[$iterm getMTerm] getName]" ni $near} {
      continue
    }

    # One level up: the net that feeds the buffer which feeds this leaf
    set leaf_input [$leaf findITerm A]
    set parent [net_driver [$leaf_input getNet]]
    if {$parent eq "" || ![string match sg13g2_buf_* [[$parent getMaster] getName]]} {
      utl::error FLW 973 "leaf [$leaf getName] of [$inst getName] is not fed by a tree buffer"
    }
    set upper [[$parent findITerm A] getNet]
    if {[net_loads $upper] >= $max_fanout} {
      utl::error FLW 974 "net [$upper getName] above leaf [$leaf getName] has no room for another load"
    }
    $leaf_input disconnect
    $leaf_input connect $upper
    lappend moved [$leaf getName]
  }
}
utl::info FLW 971 "[llength $moved] SRAM clock leaves fed one level up the tree: $moved"
estimate_parasitics -placement
