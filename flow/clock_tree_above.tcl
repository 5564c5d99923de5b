# The clk tree above the clock gates at the clock-tree stage: the buffers and inverters that run on every edge,
# their nets' capacitance and their power at the typical corner, on estimated wires. Everything below a gate runs
# only when the gate is open, so these cells and the gates themselves are the fixed cost of gating.

foreach lef $::env(TREE_LEFS) {
  read_lef $lef
}
foreach liberty $::env(TREE_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(TREE_DEF)
create_clock -name clk -period $::env(TREE_CLK_PERIOD) [get_ports clk]
source $::env(TREE_RC)
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc net_capacitance {name} {
  with_output_to_variable text [list report_net -digits 6 $name]
  if {![regexp {Total capacitance: ([0-9.]+(?:e[+-]?[0-9]+)?)(?:-([0-9.]+(?:e[+-]?[0-9]+)?))?} $text -> low high]} {
    error "no capacitance reported for net $name"
  }
  return [expr {$high eq "" ? $low : $high}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Walk from clk through buffers and inverters; a gate, a register or a macro ends a branch
set block [ord::get_db_block]
set root [$block findNet clk]
if {$root eq "NULL"} {
  error "no net clk"
}
set queue [list $root]
set tree_nets [list clk]
set tree_cells {}
set gates {}
set registers 0
set macros 0
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(CLOCK_GATE_CELLS) $master]} {
      lappend gates $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend tree_cells $inst
      set next [output_net $inst]
      if {$next ne ""} {
        lappend queue $next
        lappend tree_nets [$next getName]
      }
    } elseif {[[$inst getMaster] isBlock]} {
      incr macros
    } else {
      incr registers
    }
  }
}

# Power of the cells at full clock rate, and the gates' own
proc power_sum {insts} {
  if {[llength $insts] == 0} {
    return 0.0
  }
  set names [lmap inst $insts {$inst getName}]
  with_output_to_variable text [list report_power -instances [get_cells $names] -digits 9]
  set total 0.0
  set counted 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*([0-9.e+-]+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+([0-9.e+-]+)\s+(\S+)\s*$} $line -> \
          internal switching leakage power name]} {
      set total [expr {$total + $power}]
      incr counted
    }
  }
  if {$counted != [llength $insts]} {
    error "power reported for $counted of [llength $insts] cells"
  }
  return $total
}

set capacitance 0.0
foreach name $tree_nets {
  set capacitance [expr {$capacitance + [net_capacitance $name]}]
}
set tree_power [power_sum $tree_cells]
set gate_power [power_sum $gates]

set out [open $::env(TREE_REPORT) w]
puts $out "clk tree above the clock gates, [file tail $::env(TREE_DEF)], typical corner, estimated wires"
puts $out [format "cells          %6d buffers and inverters" [llength $tree_cells]]
puts $out [format "nets           %6d, %.3f pF" [llength $tree_nets] $capacitance]
puts $out [format "power          %9.3f mW at full rate (the port's own net charged to no cell)" [expr {$tree_power * 1e3}]]
puts $out [format "gates          %6d, %.3f mW at full rate on their clock pins" [llength $gates] [expr {$gate_power * 1e3}]]
puts $out [format "sinks          %6d registers and %d macro clock pins on the full-rate tree" $registers $macros]
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gated [output_net $gate]
  puts $out [format "gate %-40s %.3f pF on its output net" [$gate getName] [net_capacitance [$gated getName]]]
}
close $out
