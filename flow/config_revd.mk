# Layout flow settings of revision D: revision C's, with a reserve of spare cells for metal-only changes

include $(dir $(lastword $(MAKEFILE_LIST)))config_revc.mk

# Spare clusters on a grid of about 250 um, created after global placement
export SPARE_PITCH = 250
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

# Repair holds paths into the SRAMs to 0.1 ns more than the others
export SRAM_HOLD_SDC := $(SDC_FILE)
export SRAM_HOLD_MARGIN = 0.1
export FUNC_SDC = $(FLOW_DIR)/sram_hold.tcl
