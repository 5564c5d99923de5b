# Core reset tree: buffers by depth from the synchronizer, sinks, and recovery and removal at the slow and fast corners

set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/${stage_name}_reset.txt w]

set driver {}
foreach inst [$block getInsts] {
  if {[string match $::env(RESET_TREE_DRIVER) [$inst getName]]} {
    set driver $inst
  }
}
set depth_sinks [dict create]
set depth_buffers [dict create]
set frontier {}
foreach iterm [$driver getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend frontier [$iterm getNet]
  }
}
set depth 0
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        dict incr depth_buffers [expr {$depth + 1}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      } else {
        dict incr depth_sinks $depth
      }
    }
  }
  set frontier $next
  incr depth
}
puts $report "core reset tree from [$driver getName]"
puts $report [format "%6s %8s %8s" depth buffers sinks]
for {set level 0} {$level < $depth} {incr level} {
  set buffers [expr {[dict exists $depth_buffers $level] ? [dict get $depth_buffers $level] : 0}]
  set sinks [expr {[dict exists $depth_sinks $level] ? [dict get $depth_sinks $level] : 0}]
  puts $report [format "%6d %8d %8d" $level $buffers $sinks]
}

# Recovery and removal of the flops behind the tree
set ::sta_recovery_removal_checks_enabled 1
close $report
set reset_pins [get_pins -hierarchical */RESET_B]
report_checks -path_delay max -corner slow -to $reset_pins -fields {fanout slew} >> $::env(REPORTS_DIR)/${stage_name}_reset.txt
report_checks -path_delay min -corner fast -to $reset_pins >> $::env(REPORTS_DIR)/${stage_name}_reset.txt
