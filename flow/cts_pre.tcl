# Before the clock tree
source $::env(FLOW_DIR)/issue_padding.tcl
