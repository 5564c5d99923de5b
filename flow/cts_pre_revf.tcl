# Before the clock tree, revision F: the trees below the clock gates, then the steps of every revision
source $::env(FLOW_DIR)/gate_trees.tcl
source $::env(FLOW_DIR)/cts_pre.tcl
