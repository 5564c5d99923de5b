# Extracted timing and clock figures of the final layout
set ::env(CLOCK_REPORT) $::env(REPORTS_DIR)/clock_tree_final.txt
source $::env(FLOW_DIR)/clock_report.tcl
set stage_name final
source $::env(FLOW_DIR)/stage_report.tcl
