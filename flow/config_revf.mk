# Layout flow settings of revision F, the power-recovered stepping: revision E's settings in revision E's outline
# (flow/outline_revf.py), with its own clock tree steps

include $(dir $(lastword $(MAKEFILE_LIST)))config_reve.mk

# Clock tree
# The tree builder puts an H-tree below each of the 43 clock gates and delays the rest of the tree to match:
# with revision E's settings the tree came out 0.6 to 1.0 ns later than revision E's at the clock-tree stage
# (runs revf-t3, revf-x2). The trees below the gates are built first, with the fewest levels that the fanout
# limit allows (flow/gate_trees.tcl), and the builder makes the trees of clk and pclk above them from the larger
# cells only, whose shorter stages took another 0.35 ns off the port registers (run revf-x9).
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre_revf.tcl
export GATE_TREE_MAX_LOADS = 4096
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.3 \
                 -buf_list {sg13g2_buf_8 sg13g2_buf_16 sg13g2_inv_8 sg13g2_inv_16}

# The capture registers sit a gate and one or two buffers below the tap of their SRAM's clock pin, which left
# each SRAM clocked 0.25 to 0.33 ns before its capture registers (run revf-x12). Buffers in front of the SRAM
# clock pins bring that to at most 0.10 ns at every corner on the stage's estimate (flow/sram_clock_delay.tcl),
# which extraction puts about 0.09 ns further at the slow corner. A buffer stays only if it leaves the SRAM at
# least 0.03 ns before its first capture register at every corner. With 0.06 ns u_bank2's port A got none and was
# clocked 0.336 ns early at the slow corner, over the bound of 0.310 ns there (run revf-l5); with 0.03 ns every
# SRAM met its bounds after extraction (run revf-l6).
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_revf.tcl
export SRAM_EARLY_TARGET = 0.10
export SRAM_LATE_MARGIN = 0.03
export SRAM_DELAY_CELLS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8

# Global routing
# The east strip below revision E's schedule memory overflowed by 2 tracks on two gcell edges with revision E's
# reserve of 0.15 on Metal4 to TopMetal1 (run revf-x12); 0.10 there left none (run revf-x14).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre_revf.tcl
export GRT_UPPER_ADJUSTMENT = 0.10

# Clock balance with revision A, derived from revision F's own first extracted tree
# With revision E's target of 1.918 ns the port registers' extracted means were 0.078, 0.091 and 0.092 ns later
# than revision A's at slow, typ and fast (run revf-rec1, the first layout of the final netlist). With revision E's figures of 1.092, 0.674 and 0.453 ns a
# stage nanosecond, 0.110 ns less leaves the worst corner nearest revision A (slow 0.042 ns early, fast 0.042 ns
# late), so the target is 1.918 - 0.110 ns. The balance step reached 1.838 ns, and the extracted means came out
# 0.004 ns early, 0.038 and 0.053 ns late (run revf-l6).
export CLOCK_BALANCE_TARGET = 1.808
