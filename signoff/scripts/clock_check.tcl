# Core clock insertion delay and skew, and skew between each SRAM and the capture registers of its DOUT,
# at one corner and mode; or, with CLOCK_MEASURE=ports, the clock arrival at the registers of the stream
# ports. Prints one line a figure for clock_check.py.

foreach lef $::env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set block [ord::get_db_block]
set measure [expr {[info exists ::env(CLOCK_MEASURE)] ? $::env(CLOCK_MEASURE) : "tree"}]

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

# Constraints
# The port figures are taken as the timing views give them: the SDC is read with TIMING_VIEWS set, so the
# clock port has no driver, and the block's derates are removed.
source $::env(CLOCK_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$measure eq "ports"} {
  unset_timing_derate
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

# Arrival at a sink through the tree. A flop that takes the falling edge through an inverter (revisions A1 and G1)
# sees its rising clock half a period after the others, so its figure is the tree's delay of the edge that it takes,
# the clock's rising edge inverted, and it is printed apart.
proc tree_arrival {pin} {
  set rise [arrival $pin]
  if {!$::clock_tree_built} {
    return $rise
  }
  set fall [get_property $pin arrival_max_fall]
  if {$fall < $rise} {
    puts "inverted [get_full_name $pin] $fall $rise"
    return $fall
  }
  return $rise
}

# Every sink of clk, macro clock pins included, and the flops alone
set latest -1e9
set earliest 1e9
set flop_latest -1e9
set flop_earliest 1e9
set count 0
set flops 0
set clock_pins {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}
foreach pin [all_registers -clock clk -clock_pins] {
  set time [tree_arrival $pin]
  set name [get_full_name $pin]
  dict lappend clock_pins [get_full_name [$pin instance]] $pin
  if {$time > $latest} {
    set latest $time
    set latest_pin $name
  }
  if {$time < $earliest} {
    set earliest $time
    set earliest_pin $name
  }
  incr count
  if {[dict exists $macros [get_full_name [$pin instance]]]} {
    continue
  }
  if {$time > $flop_latest} {
    set flop_latest $time
    set flop_latest_pin $name
  }
  if {$time < $flop_earliest} {
    set flop_earliest $time
    set flop_earliest_pin $name
  }
  incr flops
}
puts "sinks $count $latest $latest_pin $earliest $earliest_pin"
if {$flops > 0} {
  puts "flops $flops $flop_latest $flop_latest_pin $flop_earliest $flop_earliest_pin"
}

# Port registers
# Registers reached from an s_axis_ or m_axis_ input through combinational logic, and registers that reach
# an s_axis_ or m_axis_ output through combinational logic, in the timing graph with the mode's case
# analysis applied. A clock gate's enable reached from an input (revision F) is printed with the arrival at
# the gate's clock pin and left out of the mean. Any other endpoint or startpoint is printed as such and fails
# the check.
if {$measure eq "ports"} {
  set inputs [get_ports -quiet -filter "direction == input" {s_axis_* m_axis_*}]
  set outputs [get_ports -quiet -filter "direction == output" {s_axis_* m_axis_*}]
  puts "ports [llength $inputs] [llength $outputs]"
  set found {}
  foreach end [get_fanout -from $inputs -endpoints_only -flat] {
    if {[$end is_top_level_port]} {
      puts "port_through [get_full_name $end]"
      continue
    }
    set instance [get_full_name [$end instance]]
    # An antenna diode that the router put on a port's net ends a path in the timing graph but holds no state
    if {[string match sg13g2_antenna* [get_property [get_lib_cells -of_objects [$end instance]] name]]} {
      puts "port_diode [get_full_name $end]"
      continue
    }
    set candidates [expr {[dict exists $clock_pins $instance] ? [dict get $clock_pins $instance] : {}}]
    if {[llength $candidates] > 1} {
      # Two-port macro: the clock of the port whose pin is reached
      set prefix [lindex [split [$end port_name] _] 0]
      set candidates [lmap pin $candidates {expr {[$pin port_name] eq "${prefix}_CLK" ? $pin : [continue]}}]
    }
    if {[llength $candidates] == 0 && [$end port_name] eq "GATE"
        && [string match *lgcp* [get_property [get_lib_cells -of_objects [$end instance]] name]]} {
      puts "port_gate [get_full_name $end] [arrival [get_pins $instance/CLK]]"
      continue
    }
    if {[llength $candidates] != 1} {
      puts "port_other [get_full_name $end]"
      continue
    }
    set pin [lindex $candidates 0]
    dict set found [get_full_name $pin] pin $pin
    dict set found [get_full_name $pin] capture 1
  }
  foreach start [get_fanin -to $outputs -startpoints_only -flat] {
    if {[$start is_top_level_port]} {
      puts "port_through [get_full_name $start]"
      continue
    }
    set instance [get_full_name [$start instance]]
    set name [get_full_name $start]
    if {![dict exists $clock_pins $instance]
        || $name ni [lmap pin [dict get $clock_pins $instance] {get_full_name $pin}]} {
      puts "port_other $name"
      continue
    }
    dict set found $name pin $start
    dict set found $name launch 1
  }
  dict for {name roles} $found {
    set pin [dict get $roles pin]
    set master [get_property [get_lib_cells -of_objects [$pin instance]] name]
    set kinds [lsort [lsearch -all -inline -not -exact [dict keys $roles] pin]]
    puts "port_register $name [arrival $pin] $master [join $kinds +]"
  }
}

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

# Each macro clock pin with the earliest and latest of its capture registers
foreach macro [expr {$measure eq "tree" ? [dict keys $macros] : {}}] {
  set inst [$block findInst $macro]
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
    set first 1e9
    set first_register "-"
    set last -1e9
    set last_register "-"
    foreach register [lsort -unique $registers] {
      set time [arrival [get_pins $register/CLK]]
      if {$time < $first} {
        set first $time
        set first_register $register
      }
      if {$time > $last} {
        set last $time
        set last_register $register
      }
    }
    puts "sram $macro ${port}_CLK [llength [lsort -unique $registers]] $outside $macro_time\
          $first $first_register $last $last_register"
  }
}
