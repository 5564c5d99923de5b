# After global routing and repair
set stage_name grt
source $::env(FLOW_DIR)/stage_report.tcl
