# After the clock tree, revision E: the clk tree is balanced with revision A first, then the steps of every
# revision after the tree run on it and read the constraints again
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance_fine.tcl

source $::env(FLOW_DIR)/cts_post.tcl
