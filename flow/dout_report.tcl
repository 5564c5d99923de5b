# SRAM read data at the slow corner: wire from each DOUT pin to its capture register and the register's setup,
# which together must stay within DOUT_BUDGET, and the worst slack of each macro's read data

set budget $::env(DOUT_BUDGET)
set report [open $::env(REPORTS_DIR)/${stage_name}_dout.txt w]
puts $report [format "%-18s %5s %9s %9s %9s %9s  %s" macro pins "wire ns" "setup ns" "sum ns" "slack ns" "worst pin"]
set over 0
foreach macro [sram_macros] {
  set name [$macro getName]
  set paths [find_timing_paths -from [get_pins $name/*DOUT*] -path_delay max -corner slow \
    -group_path_count 1000 -endpoint_path_count 1]
  set worst_sum 0.0
  set worst_wire 0.0
  set worst_setup 0.0
  set worst_pin ""
  set worst_slack 1e9
  foreach path $paths {
    set points [get_property $path points]
    set launch [lindex $points 0]
    set capture [lindex $points end]
    set wire [expr {[get_property $capture arrival] - [get_property $launch arrival]}]
    set setup [expr {[$path margin] * 1e9}]
    set slack [expr {[$path slack] * 1e9}]
    if {$wire + $setup > $worst_sum} {
      set worst_sum [expr {$wire + $setup}]
      set worst_wire $wire
      set worst_setup $setup
      set worst_pin [get_full_name [get_property $launch pin]]
    }
    set worst_slack [expr {min($worst_slack, $slack)}]
  }
  puts $report [format "%-18s %5d %9.3f %9.3f %9.3f %9.3f  %s" $name [llength $paths] $worst_wire $worst_setup \
    $worst_sum $worst_slack $worst_pin]
  if {[llength $paths] == 0 || $worst_sum > $budget} {
    incr over
  }
}
if {$over == 0} {
  puts $report "dout budget met: wire and setup at most $budget ns on every macro"
} else {
  puts $report "dout budget missed on $over macros (budget $budget ns, or no read path found)"
}
close $report
