# Revision F, the power-recovered stepping: revision E1's function with its clock gates, synthesized anew and laid
# out in revision E's outline, pins, macro places, grid and channel
#   make revf          synthesis and layout to GDS, in build/revf
#   make revf-synth    synthesis of revision F alone

.PHONY: revf revf-synth

revf-synth: build/revf/syn/$(DESIGN).v

REVF_INPUTS = flow/outline_revf.py flow/gate_trees.tcl flow/cts_pre_revf.tcl flow/cts_post_revf.tcl \
              flow/sram_clock_delay.tcl flow/grt_pre_revf.tcl $(REVE_INPUTS)
REVE_OUTLINE = build/reve/pnr/floorplan.mk

ifneq ($(VARIANT),revf)
ifndef ECO_SYNTH
build/revf/syn/$(DESIGN).v: build/revf/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/revf/syn SYN_RTL="$(call eco_rtl,revf)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

# Revision E's outline comes from its own netlist
ifneq ($(VARIANT),reve)
$(REVE_OUTLINE): build/reve/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/reve/syn/$(DESIGN).v $(REVE_OUTLINE) VARIANT=reve
endif

revf: build/revf/syn/$(DESIGN).v $(REVE_OUTLINE)
	$(MAKE) --no-print-directory -o build/revf/syn/$(DESIGN).v final VARIANT=revf

build/revf/final/$(DESIGN).gds: build/revf/syn/$(DESIGN).v $(REVE_OUTLINE)
	$(MAKE) --no-print-directory -o build/revf/syn/$(DESIGN).v final VARIANT=revf
endif
endif

# The clk tree above the clock gates at the clock-tree stage, which runs on every edge: its buffers, their nets'
# capacitance and their power at the typical corner at full rate, and each gate's output net
#   make revf-tree-report   build/revf/pnr/clock_tree_above.txt
REVF_CTS_DEF = build/revf/pnr/results/ihp-sg13g2/$(DESIGN)/revf/4_cts.def
REVF_TREE_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)

.PHONY: revf-tree-report

# The DEF is no prerequisite: a rule that makes it would lay the design out again
revf-tree-report:
	test -f $(REVF_CTS_DEF) || { echo "revf-tree-report: no $(REVF_CTS_DEF); make revf first"; exit 1; }
	TREE_LEFS='$(LEFS)' TREE_LIBERTY='$(REVF_TREE_LIBERTY)' TREE_DEF=$(REVF_CTS_DEF) TREE_CLK_PERIOD=9.259 \
	  TREE_RC=$(PLATFORM_DIR)/setRC.tcl CLOCK_GATE_CELLS='sg13g2_*lgcp_*' \
	  TREE_REPORT=build/revf/pnr/clock_tree_above.txt \
	  openroad -no_init -threads 2 -exit flow/clock_tree_above.tcl > build/revf/pnr/clock_tree_above.log 2>&1 \
	  || { tail -5 build/revf/pnr/clock_tree_above.log; exit 1; }
	cat build/revf/pnr/clock_tree_above.txt
