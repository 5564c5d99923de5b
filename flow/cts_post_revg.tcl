# After the clock tree, revision G: the clk tree is balanced with revision A, the SRAM leaves are moved up where a
# macro comes too near its capture registers, the SRAM clock pins are delayed towards their gated capture
# registers, then the steps of every revision after the tree run on it
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_balance_fine.tcl

# The leaf step runs ahead of the delay buffers. Run after them, it stopped on a bank whose two ports share a
# leaf and only one of them got a delay buffer (trial revg-fpA3).
source $::env(FLOW_DIR)/macro_clock.tcl
source $::env(FLOW_DIR)/sram_clock_delay_revg.tcl
unset ::env(MACRO_EARLY_BOUND)

source $::env(FLOW_DIR)/cts_post.tcl
