# Slack at the endpoints that ECO 4 rewires or adds, on a routed layout with its sign-off parasitics, the cause
# net's load and slew, and the worst paths through the new logic
source [file join [file dirname [info script]] eco_common.tcl]
eco_read

set endpoints {}
foreach name [list "u_regs.rdata_q\[7\]" "u_regs.rdata_q\[8\]" "u_apb.prdata_q\[0\]"] {
  lappend endpoints [list $name [[eco_register $name] getName]]
}
foreach role {cause early_flag late_flag} {
  set handle [open $::env(ECO4_USED)]
  while {[gets $handle line] >= 0} {
    if {[lindex $line 4] eq $role} {
      lappend endpoints [list $role [lindex $line 0]]
    }
  }
  close $handle
}

set handle [open $::env(ECO4_SLACK) w]
set pins {}
foreach entry $endpoints {
  lassign $entry name cell
  set pin [get_pins -of_objects [get_cells $cell] -filter "lib_pin_name == D"]
  lappend pins $pin
  puts $handle [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] " "]
}

# The cause net: its driver's load and the slew at every pin, at the slow corner
set net [get_nets eco4.cause]
set driver [get_pins -of_objects $net -filter "direction == output"]
foreach pin [get_pins -of_objects $net] {
  puts $handle "cause_slew [get_full_name $pin] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
}
close $handle

report_net -digits 4 eco4.cause
report_checks -path_delay max -corner slow -to $pins -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -to $pins -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -corner slow -through $driver -format full_clock_expanded -fields {slew cap fanout}
