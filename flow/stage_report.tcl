# Timing and area summary of a stage: setup at the slow corner, hold at the fast one

set slow [sta::find_corner slow]
set fast [sta::find_corner fast]
set out [open $::env(REPORTS_DIR)/${stage_name}_summary.txt w]
puts $out [format "setup slow: WNS %.3f ns, TNS %.2f ns" \
  [sta::worst_slack -max -corner $slow] [sta::total_negative_slack -max -corner $slow]]
puts $out [format "hold fast: WNS %.3f ns, TNS %.2f ns" \
  [sta::worst_slack -min -corner $fast] [sta::total_negative_slack -min -corner $fast]]
puts $out [format "setup fast: WNS %.3f ns; hold slow: WNS %.3f ns" \
  [sta::worst_slack -max -corner $fast] [sta::worst_slack -min -corner $slow]]
close $out
report_design_area >> $::env(REPORTS_DIR)/${stage_name}_summary.txt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} \
  >> $::env(REPORTS_DIR)/${stage_name}_summary.txt
report_checks -path_delay min -corner fast -group_path_count 3 \
  >> $::env(REPORTS_DIR)/${stage_name}_summary.txt

# A revision with a planned reset tree reports it, with its recovery and removal
if {[info exists ::env(RESET_TREE_DRIVER)]} {
  source $::env(FLOW_DIR)/reset_report.tcl
}

# A revision with a DOUT budget reports its SRAM read data against it
if {[info exists ::env(DOUT_BUDGET)]} {
  source $::env(FLOW_DIR)/capture_registers.tcl
  source $::env(FLOW_DIR)/dout_report.tcl
}
