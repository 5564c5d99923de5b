# Slack at the endpoints that ECO 3 rewired, on a routed layout with its sign-off parasitics, and the worst path
# through the new logic
source [file join [file dirname [info script]] eco_common.tcl]
eco_read

set handle [open $::env(ECO3_SLACK) w]
set registers {}
for {set bit 0} {$bit < 16} {incr bit} {
  lappend registers "u_regs.drop_count\[$bit\]"
}
lappend registers u_regs.error_q "u_apb.prdata_q\[0\]"
foreach name $registers {
  set pin [get_pins -of_objects [get_cells [[eco_register $name] getName]] -filter "lib_pin_name == D"]
  puts $handle [join [list $name [get_property $pin slack_max] [get_property $pin slack_min]] " "]
}
close $handle

set pins {}
foreach name $registers {
  lappend pins [get_pins -of_objects [get_cells [[eco_register $name] getName]] -filter "lib_pin_name == D"]
}
report_checks -path_delay max -corner slow -to $pins -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -to $pins -format full_clock_expanded -fields {slew cap fanout}
