# Layout flow settings of revision D: revision C's, with a reserve of spare cells for metal-only changes

include $(dir $(lastword $(MAKEFILE_LIST)))config_revc.mk

# Spare clusters on a grid of about 250 um, created after global placement
export SPARE_PITCH = 250
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Repair holds paths into the SRAMs to 0.1 ns more than the others
export SRAM_HOLD_SDC := $(SDC_FILE)
export SRAM_HOLD_MARGIN = 0.1
export FUNC_SDC = $(FLOW_DIR)/sram_hold.tcl

# Clock balance with revision A: buffers in front of the clk root until the mean arrival at the registers, at the
# clock-tree stage on estimated wires at the slow corner, reaches 1.923 ns. That is revision A's extracted mean at its
# port registers (1.829 ns) plus the 0.094 ns by which revision D's stage estimate exceeds its own extracted figure
# (run revd-01). Revision A's stage estimate itself, 2.039 ns (make base-clock-mean), left revision D 0.140 ns late.
export CLOCK_BALANCE_TARGET = 1.923
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export POST_CTS_TCL = $(FLOW_DIR)/cts_post_revd.tcl
