# After the clock tree, revision D: the clk tree is balanced with revision A first, then the steps of every
# revision after the tree run on it and read the constraints again
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance.tcl

source $::env(FLOW_DIR)/cts_post.tcl
