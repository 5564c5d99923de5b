# Synthesis of tonlesap_fec at the slow corner; tools/synth.mk sets the environment
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries, standard cells first since they set the units
foreach lib $::env(SYNTH_LIBERTY) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# The platform's barred cells, and the scan flops, which the scan swap after the floorplan brings in
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Every register of the RTL keeps its name and polarity, so that the register-by-register checks
# against the RTL can pair them. Constant and equal registers would otherwise be joined or dropped.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_n presetn}
set_design_rules -same_polarity

# Units are kept as groups only, so that cells can be counted by unit in a flat netlist
set_keep_hierarchy -all -across

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -format end > $out/endpoints.txt
report_checks -path_count 10 > $out/paths.txt
report_check_types > $out/design_rules.txt
report_cell_usage > $out/cell_usage.txt
report_memories > $out/memories.txt
report_self_check > $out/self_check.txt
write_register_record -flat $out/registers.tsv

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v

# Cells by unit, from the written netlist
# A unit is the first instance level of a cell's name; its own units are listed below it.
proc cell_kind {master} {
  if {![string match sg13g2_* $master]} { return macro }
  if {[string match sg13g2_tie* $master]} { return tie }
  if {[regexp {^sg13g2_(buf|dlygate)} $master]} { return buffer }
  if {[regexp {^sg13g2_(dfr|sdf|dl[hl])} $master]} { return register }
  return logic
}

array set count {}
set units {}
set netlist [open $out/$::env(SYNTH_TOP).v]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z]\w*)\s+\\?(\S+)\s*\($} $line -> master name]} continue
  if {$master eq "module"} continue
  set path [split $name .]
  set keys total
  if {[llength $path] == 1} {
    lappend keys (top)
  } else {
    lappend keys [lindex $path 0]
  }
  if {[llength $path] > 2 && [string match u_* [lindex $path 1]]} {
    lappend keys [join [lrange $path 0 1] .]
  }
  set kind [cell_kind $master]
  foreach key $keys {
    if {$key ni $units} { lappend units $key }
    if {![info exists count($key,$kind)]} { set count($key,$kind) 0 }
    incr count($key,$kind)
  }
}
close $netlist

set report [open $out/cells_by_unit.txt w]
puts $report [format "%-28s %9s %9s %9s %9s %9s %11s %9s" unit registers logic buffers ties macros "no buf/tie" all]
foreach unit [concat [lsort [lsearch -all -inline -not $units total]] total] {
  set row {}
  foreach kind {register logic buffer tie macro} {
    lappend row [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]
  }
  lassign $row registers logic buffers ties macros
  set label [expr {[string first . $unit] > 0 ? "  $unit" : $unit}]
  puts $report [format "%-28s %9d %9d %9d %9d %9d %11d %9d" $label {*}$row \
    [expr {$registers + $logic + $macros}] [expr {$registers + $logic + $buffers + $ties + $macros}]]
}
close $report
