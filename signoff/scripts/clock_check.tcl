# Core clock insertion delay and skew, and skew between each SRAM and the capture registers of its DOUT,
# at one corner and mode. Prints one line a figure for clock_check.py.

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]

# Tree or not
# Before clock tree synthesis every sink hangs on the clock's root net, the port's net or the output of a
# lone port buffer. A built tree puts buffers there, and sinks left on that net count as misses.
proc buffer_output {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    return ""
  }
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getNet]
    }
  }
  return ""
}

set root [[$block findBTerm clk] getNet]
while {[llength [$root getITerms]] == 1} {
  set next [buffer_output [lindex [$root getITerms] 0]]
  if {$next eq "" || $next eq "NULL"} {
    break
  }
  set root $next
}
set direct 0
set buffers 0
foreach iterm [$root getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [string match "sg13g2_*df*" [$master getName]]} {
    incr direct
  } elseif {[buffer_output $iterm] ne ""} {
    incr buffers
  }
}
set ::clock_tree_built [expr {$buffers > 0}]

source $::env(CLOCK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Parasitics
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(CLOCK_RC)
  estimate_parasitics -placement
}

# Clock arrival at a sink, late and with the SDC's derates
proc arrival {pin} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  return [get_property $pin arrival_max_rise]
}

puts "tree [expr {$::clock_tree_built ? "propagated" : "ideal"}] $direct"

# Every sink of clk, macro clock pins included
set latest -1e9
set earliest 1e9
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
  set time [arrival $pin]
  if {$time > $latest} {
    set latest $time
    set latest_pin [get_full_name $pin]
  }
  if {$time < $earliest} {
    set earliest $time
    set earliest_pin [get_full_name $pin]
  }
  incr count
}
puts "sinks $count $latest $latest_pin $earliest $earliest_pin"

# Registers whose D is driven from the macro's DOUT pins, through buffers and inverters that repair may add
proc captures {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match "sg13g2_*df*" $master] && $pin eq "D"} {
      lappend found $inst
    } elseif {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
      set output [[$inst findITerm [expr {[string match "sg13g2_inv_*" $master] ? "Y" : "X"}]] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[captures $output]
      }
    }
  }
  return $found
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getName]
  set wrapper [lindex [split $macro .] 0]
  foreach port {A B} {
    set clock_iterm [$inst findITerm ${port}_CLK]
    if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} {
      continue
    }
    set macro_time [arrival [get_pins $macro/${port}_CLK]]
    set registers {}
    set outside 0
    foreach iterm [$inst getITerms] {
      if {![string match "${port}_DOUT*" [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach register [captures [$iterm getNet]] {
        if {[string match "$wrapper.*" [$register getName]]} {
          lappend registers [$register getName]
        } else {
          incr outside
        }
      }
    }
    set worst -1e9
    set worst_register "-"
    foreach register [lsort -unique $registers] {
      set skew [expr {$macro_time - [arrival [get_pins $register/CLK]]}]
      if {$skew > $worst} {
        set worst $skew
        set worst_register $register
      }
    }
    puts "sram $macro ${port}_CLK [llength [lsort -unique $registers]] $outside $worst $worst_register"
  }
}
