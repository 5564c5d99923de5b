# Worst issue-loop path and worst SRAM read path of a routed layout, with extracted parasitics at the slow corner,
# under a chosen functional constraint file (for revision B at both clocks, and revision C)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(COMPARE_MACRO_LEFS) {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib $::env(COMPARE_MACRO_LIBS) {
  read_liberty $lib
}
read_def $::env(COMPARE_DEF)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

puts "issue loop"
report_checks -path_delay max -to [get_pins -hierarchical u_replay.u_issue.*/D] -format end -group_path_count 1
report_checks -path_delay max -to [get_pins -hierarchical u_replay.u_issue.*/D]
puts "SRAM read data"
report_checks -path_delay max -from [get_pins -hierarchical *.u_macro/*DOUT*] -format end -group_path_count 1
report_checks -path_delay max -from [get_pins -hierarchical *.u_macro/*DOUT*]
