# Before global routing: layers and capacities, and the issue window's padding for the repair steps
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/issue_padding.tcl
