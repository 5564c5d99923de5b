# Ports of a timing view as the timer reads them
read_liberty $::env(VIEWS_LIBERTY_FILE)
set ports [open $::env(VIEWS_PORTS) w]
set count 0
foreach pin [get_lib_pins */$::env(VIEWS_CELL)/*] {
  if {[$pin is_bus]} continue
  puts $ports "port [get_name $pin] [get_property $pin direction] [get_property $pin is_clock]"
  incr count
}
puts $ports "end $count"
close $ports
