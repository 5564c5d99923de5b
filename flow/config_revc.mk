# Layout flow settings of revision C at 108 MHz: those of revisions A and B, with the changes below

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(FLOW_DIR)/constraints/tonlesap_fec_revc_func.sdc

# Pins on the layer, shape and place of revision A's routed DEF, so that revision C takes the same slot in the chip
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins_from_def.tcl
export PIN_DEF ?= $(abspath build/base/final/tonlesap_fec.def)

# No issue-window reserve: the loop is synthesized with ECO 1, so its cells get no padding. The window's part
# of the channel keeps the base density limit for routing alone, since without one a trial layout overflowed by
# 9 tracks there (Metal3 and Metal5, x 2,023 to 2,066 um), and at 65% by 23 tracks at the channel's east mouth.
export ISSUE_WINDOW_PADDING = 0
export ISSUE_WINDOW_DENSITY = 55

# Core reset through a planned buffer tree from its synchronizer
export RESET_TREE_DRIVER = u_rst_core.sync_n*

# Clock tree at 108 MHz: no SRAM clocked after its capture registers, and early only within what the skew
# limit leaves over the spread at the flops
export MACRO_LATE_LIMIT = 0.0
export MACRO_EARLY_BOUND = 1

# SRAM DOUT wire and capture setup at the slow corner
export DOUT_BUDGET = 0.9
