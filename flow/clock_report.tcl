# Clock tree figures at each corner: insertion delay and skew over every sink, macro clock pins included,
# and how late each SRAM is clocked against the capture registers of its DOUT.
# Arrivals are taken midway between early and late, as the port budgets take them.

source $::env(FLOW_DIR)/capture_registers.tcl

set insertion_limit 2.7
set skew_limit 0.6
set macro_late_limit 0.2
if {[info exists ::env(MACRO_LATE_LIMIT)]} {
  set macro_late_limit $::env(MACRO_LATE_LIMIT)
}

# Midway arrival of the rising edge at a clock pin, or "" if the clock does not reach it
proc clock_arrival {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set out [open $::env(CLOCK_REPORT) w]
set missed {}
foreach scene [sta::scenes] {
  set corner [$scene name]
  foreach clock {clk pclk} {

    # Sinks: register and macro clock pins, but no clock gate, whose output is a clock itself
    set arrivals {}
    set macro_pins 0
    set unreached 0
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [$pin instance]
      set gate 0
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
          set gate 1
        }
      }
      if {$gate} {
        continue
      }
      set time [clock_arrival $pin $clock $scene]
      if {$time eq ""} {
        incr unreached
        continue
      }
      if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
        incr macro_pins
      }
      lappend arrivals [list $time [get_full_name $pin]]
    }
    if {[llength $arrivals] == 0 || $unreached > 0} {
      lappend missed "$clock at $corner: [llength $arrivals] sinks, $unreached unreached"
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    set sorted [lsort -real -index 0 $arrivals]
    set flop_times {}
    foreach item $arrivals {
      if {[string match */CLK [lindex $item 1]]} {
        lappend flop_times [lindex $item 0]
      }
    }
    set flop_times [lsort -real $flop_times]
    set flop_spread($clock,$corner) [expr {[lindex $flop_times end] - [lindex $flop_times 0]}]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set sum 0.0
    foreach item $arrivals {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    set mean [expr {$sum / [llength $arrivals]}]
    set skew [expr {$latest - $earliest}]
    puts $out [format "%s %s: %d sinks (%d macro clock pins, %d unreached), insertion %.3f to %.3f ns, mean %.3f, skew %.3f ns" \
      $clock $corner [llength $arrivals] $macro_pins $unreached $earliest $latest $mean $skew]
    puts $out [format "  earliest %s, latest %s" $earliest_pin $latest_pin]
    if {$latest > $insertion_limit} {
      lappend missed [format "%s insertion %.3f ns at %s" $clock $latest $corner]
    }
    if {$skew > $skew_limit} {
      lappend missed [format "%s skew %.3f ns at %s" $clock $skew $corner]
    }
  }

  # Each SRAM clock pin against the registers that capture the DOUT pins of its port
  foreach macro [sram_macros] {
    array unset captures
    foreach pair [sram_captures $macro] {
      lassign $pair dout flop
      set port [lindex [split [[$dout getMTerm] getName] _] 0]
      set time [clock_arrival [get_pins "[$flop getName]/CLK"] clk $scene]
      if {$time ne ""} {
        lappend captures($port) $time
      }
    }
    foreach port [lsort [array names captures]] {
      set macro_time [clock_arrival [get_pins "[$macro getName]/${port}_CLK"] clk $scene]
      if {$macro_time eq ""} {
        lappend missed "[$macro getName]/${port}_CLK has no clock at $corner"
        continue
      }
      set times [lsort -real $captures($port)]
      set first [lindex $times 0]
      set last [lindex $times end]
      set late [expr {$macro_time - $first}]
      puts $out [format "sram %s %s_CLK %s: clock %.3f ns, %d capture registers %.3f to %.3f ns, macro late by %.3f ns" \
        [$macro getName] $port $corner $macro_time [llength $times] $first $last $late]
      if {$late > $macro_late_limit} {
        lappend missed [format "%s/%s_CLK late by %.3f ns at %s" [$macro getName] $port $late $corner]
      }

      # A macro clocked early may use only what the skew limit leaves over the spread at the flops
      set early_limit [expr {$skew_limit - $flop_spread(clk,$corner)}]
      if {[info exists ::env(MACRO_EARLY_BOUND)] && -$late > $early_limit} {
        lappend missed [format "%s/%s_CLK early by %.3f ns at %s, over %.3f ns" [$macro getName] $port [expr {-$late}] \
          $corner $early_limit]
      }
    }
  }
}

if {[llength $missed] == 0} {
  puts $out "limits met: insertion at most $insertion_limit ns, skew at most $skew_limit ns, SRAM late by at most $macro_late_limit ns[expr {[info exists ::env(MACRO_EARLY_BOUND)] ? {, SRAM early by at most the skew limit less the spread at the flops} : {}}]"
} else {
  puts $out "limits missed: [join $missed {; }]"
}
close $out
