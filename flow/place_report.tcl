# Placed timing at the slow corner, worst paths by unit

# A placement that breaks the rows or overlaps a macro stops the flow here
check_placement

set report_file $::env(REPORTS_DIR)/placed_timing.txt
estimate_parasitics -placement

set worst [sta::worst_slack -max -corner [sta::find_corner slow]]
set total [sta::total_negative_slack -max -corner [sta::find_corner slow]]

# Worst endpoint of each unit
# A unit is the first level of the instance path, and the second one under u_replay.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
array set unit_slack {}
array set unit_count {}
array set unit_path {}
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set slash [string last "/" $endpoint]
  set parts [split [expr {$slash < 0 ? $endpoint : [string range $endpoint 0 [expr {$slash - 1}]]}] "."]
  set unit [lindex $parts 0]
  if {$unit eq "u_replay" && [llength $parts] > 2} {
    set unit "u_replay.[lindex $parts 1]"
  }
  if {$slash < 0} {
    set unit "(ports)"
  }
  if {$slack < 0} {
    incr unit_count($unit)
  }
  if {![info exists unit_slack($unit)] || $slack < $unit_slack($unit)} {
    set unit_slack($unit) $slack
    set unit_path($unit) "[get_full_name [get_property $path startpoint]] -> $endpoint"
  }
}

set out [open $report_file w]
puts $out [format "worst setup slack %.3f ns, total negative slack %.2f ns (slow corner, placed, ideal clocks)" $worst $total]
puts $out ""
puts $out [format "%-22s %9s %9s  %s" unit "slack ns" failing "worst path"]
foreach unit [lsort [array names unit_slack]] {
  set failing [expr {[info exists unit_count($unit)] ? $unit_count($unit) : 0}]
  puts $out [format "%-22s %9.3f %9d  %s" $unit $unit_slack($unit) $failing $unit_path($unit)]
}
close $out

report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {fanout cap slew} >> $report_file
