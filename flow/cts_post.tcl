# After the clock tree: port budgets against the tree, timing repair, clock figures

# Port budgets count from the mean clock arrival, so the constraints are read again on the built tree
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(MACRO_EARLY_BOUND)]} {
  source $::env(FLOW_DIR)/macro_clock.tcl
}

# Setup and hold at every corner, sizing and buffering only
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/clock_tree_cts.txt
source $::env(FLOW_DIR)/clock_report.tcl
set stage_name cts
source $::env(FLOW_DIR)/stage_report.tcl
