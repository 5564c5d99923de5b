# Layout flow settings of revision G, revision F's function on the 256-row symbol banks: revision F's steps in an
# outline and floorplan of its own (flow/outline_revg.py, flow/macros_revg.tcl)

include $(dir $(lastword $(MAKEFILE_LIST)))config_revf.mk

# SRAM views, with the 256x32 bank
SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist

# Floorplan
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros_revg.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan_revg.tcl

# Channel logic
# u_replay, ingress, egress and the bank wrappers are held in the channel at global placement. The fetch and
# u_replay's schedule access (its registers, gate and muxes) read and write the schedule pair, so they are kept
# out: held in the channel, the schedule access filled the gaps between the macros with nets to the solver band
# (trial revg-fpB1).
export CHANNEL_UNITS = u_replay.* u_ingress.* u_egress.* u_bank?.*
export CHANNEL_EXCLUDE = u_replay.u_fetch.* u_replay.u_cg_schedule.* u_replay.solver_* u_replay.fetch_select*
export CHANNEL_JOIN =
export CHANNEL_WEST_UNITS = u_ingress.*
export CHANNEL_EAST_UNITS = u_egress.*
export INGRESS_WIDTH = 200
export PORT_STRIP = 20
export PLACE_DENSITY = 0.60
export SOUTH_EAST_DENSITY = 60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global_revg.tcl
export REVG_SPARES ?= 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_detail_revg.tcl

# SRAM clock delay
# A bank's DOUT leaves 3.30 ns at 9.259 ns against the 0.9 ns of wire and capture setup, so its port needs no
# margin for DOUT. The SRAM leaf step (flow/macro_clock.tcl) moves any macro within 0.02 ns of its first capture
# register one level up the tree, and here runs ahead of the delay step, so the banks keep that step's 0.02 ns.
# The other ports were to keep 0.06 ns, but with it u_dense and u_sched1 got no buffer: on the stage's estimate
# they stood 0.083 and 0.085 ns before their capture registers at the fast corner, which any buffer brought under
# 0.06 ns, and extracted they were 0.267 and 0.284 ns early at the slow corner against the bound of 0.267 ns
# (run revg-rec1). They take revision F's 0.03 ns.
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_revg.tcl
export SRAM_LATE_MARGIN = 0.03
export SRAM_BANK_LATE_MARGIN = 0.02
export SRAM_BANK_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist

# Repair margins
# Extraction put one net's load or slew 2 to 5% over what repair had left just within the limit, on three layouts
# (u_bank2's B_DIN[6] at 0.622 ns against 0.595 ns, run revg-rec1; a repair buffer's output at 309.5 and 305.9 fF
# against 300 fF, runs revg-p9 and revg-p10), so repair aims 10% under both limits.
export CAP_MARGIN = 10
export SLEW_MARGIN = 10

# Global routing
export GRT_UPPER_ADJUSTMENT = 0.15

# Clock balance with revision A, derived from revision G's own first extracted tree
# With revision F's target of 1.808 ns the port registers' extracted means were 0.047 ns early, 0.001 and 0.024
# ns late at slow, typ and fast (run revg-rec1). With revision E's figures of 1.092, 0.674 and 0.453 ns a stage
# nanosecond, 0.015 ns more leaves the worst corners nearest revision A (slow 0.031 ns early, fast 0.031 ns late),
# so the target is 1.808 + 0.015 ns.
export CLOCK_BALANCE_TARGET = 1.823
