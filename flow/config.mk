# Layout flow settings of tonlesap_fec, for OpenROAD-flow-scripts on ihp-sg13g2

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = tonlesap_fec
export DESIGN_NICKNAME = tonlesap_fec
export PLATFORM = ihp-sg13g2
export NUM_CORES = 4

# Netlist and constraints
# The flow takes the synthesized netlist as it is; its own synthesis step only copies it.
export SYNTH_NETLIST_FILES = $(NETLIST)
export VERILOG_FILES = $(NETLIST)
export SDC_FILE = $(FLOW_DIR)/constraints/tonlesap_fec_func.sdc

# SRAM views
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_2P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_1024x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Floorplan
# Die and core are the frozen outline, written by flow/floorplan.py after it checks the netlist's utilization.
include $(FLOORPLAN_SIZES)
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = $(FLOORPLAN_HALO) $(FLOORPLAN_HALO)
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export ISSUE_WINDOW_DENSITY = 55
export BANK_CHANNEL_DENSITY = 45
export CHANNEL_MOUTH_DENSITY = 30
export CHANNEL_MOUTH_LENGTH = 200
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_check.tcl

# Routing layers
# TopMetal2 belongs to the chip grid.
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1

# Scan
# Every flop but the synchronizers' is swapped for its scan twin, and the chains are stitched after global placement.
export SCAN_SWAP = sg13g2_dfrbp_1 sg13g2_sdfrbp_1 \
                   sg13g2_dfrbp_2 sg13g2_sdfrbp_2 \
                   sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 \
                   sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
export SCAN_EXCLUDE = u_rst_* u_cdc?u_sync_*
export SCAN_PORT_BUFFER = sg13g2_buf_2 A X
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place_global.tcl

# Placement
# Each SRAM's DOUT capture registers go into the nearest rows outside its halo, held there from global placement on.
export CAPTURE_ROWS = 4
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# The placer swells cells until routes need at most 85% of the tracks, since spots at 100% in the
# replay channel left global routing with overflow.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.85
export SKIP_REPORT_METRICS = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_detail.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Clock tree
# The Liberty fanout limit of 8 holds on the tree too. The tree builder spends skew on data paths unless its
# skew is bounded, and the bound also covers the SRAM clock pins against their capture registers.
# Repeaters every 150 um took the core tree to 40 levels and 3.0 ns of insertion delay, over its limit.
# The macro rows keep the tree's cells further apart than 400 um in places anyway.
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 400 -max_skew 0.2
export PRE_CTS_TCL = $(FLOW_DIR)/cts_pre.tcl

# Timing repair on the tree
# Port budgets follow the tree, so repair waits until the hook has read the constraints again.
export SKIP_CTS_REPAIR_TIMING = 1
export FUNC_SDC = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl
# Hold into the SRAM data inputs lost most of a 0.1 ns margin in routing, so more is kept here
export HOLD_SLACK_MARGIN = 0.15
export SKIP_PIN_SWAP = 1
export SKIP_GATE_CLONING = 1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing and fill
# The fill goes in before detailed routing; the kit's decap cells break the Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_pre.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_post.tcl
export OR_SEED = 1
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_post.tcl
