# After the clock tree, revision F: the clk tree is balanced with revision A, the SRAM clock pins are delayed
# towards their gated capture registers, then the steps of every revision after the tree run on it
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance_fine.tcl
source $::env(FLOW_DIR)/sram_clock_delay.tcl

source $::env(FLOW_DIR)/cts_post.tcl
