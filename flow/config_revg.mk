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
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global_revg.tcl
export REVG_SPARES ?= 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_detail_revg.tcl

# SRAM clock delay
# A bank's DOUT leaves 3.30 ns at 9.259 ns against the 0.9 ns of wire and capture setup, so its port needs no
# margin for DOUT. The SRAM leaf step (flow/macro_clock.tcl) moves any macro within 0.02 ns of its first capture
# register one level up the tree, and here runs ahead of the delay step, so the banks keep that step's 0.02 ns.
# The other ports keep 0.06 ns.
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_revg.tcl
export SRAM_LATE_MARGIN = 0.06
export SRAM_BANK_LATE_MARGIN = 0.02
export SRAM_BANK_MASTER = RM_IHPSG13_2P_256x32_c2_bm_bist

# Global routing
export GRT_UPPER_ADJUSTMENT = 0.15
