# Layout flow settings of revision E, the compact derivative: revision D's settings (revision C's speed grade,
# core reset tree, SRAM clock bounds, DOUT budget, spare contents, SRAM hold margin, clock balance) in an
# outline of its own, with revision A's pin script and macro arrangement and spares placed by logic

include $(dir $(lastword $(MAKEFILE_LIST)))config_revd.mk

# Pins on revision A's edges, layers and order, at the coordinates that this outline gives them, and the
# channel region
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan_reve.tcl
undefine PIN_DEF

# Units placed in the channel region at global placement (flow/floorplan_reve.tcl); the region is removed after
# it, and the spare clusters are created where the logic is
export CHANNEL_UNITS = u_replay.* u_ingress.* u_egress.* u_bank?.* u_sched?.*
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global_reve.tcl
undefine SPARE_PITCH

# Clock balance with revision A: the target and its derivation are below
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_reve.tcl

# The channel's east mouth reaches to the core's edge, which lies 82 um east of the schedule pair's halo here
export CHANNEL_MOUTH_LENGTH = 80

# Global placement density
# The partial blockages of the channel cap its bins at their share of the target density, so at the base's 0.60
# the issue window took cells to 0.33, the bank channel to 0.27 and the mouths to 0.18, and the channel held about
# 60,000 um2 less than its logic (floorplan trial). At 0.80 the caps give 0.44, 0.36 and 0.24, below the limits,
# and the channel region holds its logic.
export PLACE_DENSITY = 0.80

# Clock balance with revision A, derived from revision E's own first extracted trees
# Without balance (run reve-p1), the mean clock arrival at the registers was 1.544 ns at the clock-tree stage
# (slow, estimated wires), and the port registers' extracted means were 1.382, 0.904 and 0.642 ns at slow, typ and
# fast, against revision A's 1.829, 1.150 and 0.772 ns. With three root buffers (run reve-p2a, 0.371 ns at the
# stage) they were 1.787, 1.154 and 0.810 ns: each stage nanosecond added 1.092, 0.674 and 0.453 ns at the three
# corners. x ns added leaves the worst corner nearest revision A at x = 0.374 ns (slow 0.039 ns early, fast 0.039
# ns late), so the target is 1.544 + 0.374 ns on the stage estimate. A first target of 1.950 ns, from the design
# review's buffer delays, gave the port registers 0.032, 0.050 and 0.068 ns late (run reve-p2c).
export CLOCK_BALANCE_TARGET = 1.918
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export CLOCK_BALANCE_FINE_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_buf_16

# Clock gates beside their loads before the clock tree
export CLOCK_GATE_CELLS = sg13g2_*lgcp_*
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl

# Clock tree
# At 0.2 ns of skew the builder padded the ungated branches to the gated ones and, with the gates beside their
# loads, found no net with room for an SRAM's leaf one level up. At 0.3 ns it built a tree of 1.71 to 1.96 ns
# (run reve-c10), below revision A's, so that buffers at the root can set the balance. The own clock check's limit
# of 0.6 ns, with the macro bounds, leaves room for routing.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.3
