# Hold slack at the SRAM inputs of a routed layout at the fast corner, on the sign-off parasitics
source [file join $::env(FLOW_DIR) eco eco_common.tcl]
eco_read

set worst {}
foreach pin [get_pins -quiet {*u_macro/A_* *u_macro/B_*}] {
  if {[get_property $pin direction] ne "input" || [string match "*_CLK" [get_full_name $pin]]} {
    continue
  }
  set slack [get_property $pin slack_min_fall]
  set rise [get_property $pin slack_min_rise]
  if {$rise ne "" && ($slack eq "" || $rise < $slack)} {
    set slack $rise
  }
  if {$slack ne "" && $slack < 1e30} {
    lappend worst [list $slack [get_full_name $pin]]
  }
}
set worst [lsort -real -index 0 $worst]
puts "SRAM input pins timed: [llength $worst]"
foreach entry [lrange $worst 0 9] {
  puts [format "hold %.3f ns  %s" {*}$entry]
}
if {[info exists ::env(SRAM_HOLD_PIN)]} {
  foreach entry $worst {
    if {[lindex $entry 1] eq $::env(SRAM_HOLD_PIN)} {
      puts [format "hold %.3f ns  %s (named)" {*}$entry]
    }
  }
}
report_checks -path_delay min -corner fast -to [get_pins [lindex $worst 0 1]] -format full_clock_expanded \
  -fields {slew cap fanout}
