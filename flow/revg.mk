# Revision G, revision F's function on the kit's 256x32 symbol banks: synthesized anew and laid out in an outline
# and floorplan of its own (flow/outline_revg.py, flow/macros_revg.tcl)
#   make revg          synthesis and layout to GDS, in build/revg
#   make revg-synth    synthesis of revision G alone

.PHONY: revg revg-synth

revg-synth: build/revg/syn/$(DESIGN).v

ifneq ($(VARIANT),revg)
ifndef ECO_SYNTH
build/revg/syn/$(DESIGN).v: build/revg/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/revg/syn SYN_RTL="$(call eco_rtl,revg)" \
	  SYN_MACROS="$(REVG_MACROS)" SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

revg: build/revg/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/revg/syn/$(DESIGN).v final VARIANT=revg

build/revg/final/$(DESIGN).gds: build/revg/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/revg/syn/$(DESIGN).v final VARIANT=revg
endif
endif

REVG_INPUTS = flow/config_revg.mk flow/outline_revg.py flow/macros_revg.tcl flow/pins_revg.tcl flow/floorplan_revg.tcl \
              flow/place_global_revg.tcl flow/spares_revg.tcl flow/spare_points_revg.py flow/place_detail_revg.tcl flow/cts_post_revg.tcl flow/sram_clock_delay_revg.tcl \
              $(REVF_INPUTS)

# The outline script fails when a macro row or the stack cannot fit within the die goal: with 120 um between
# the macros of a row, or a channel of 600 um, either arrangement would need more than 3.1 mm2
#   make outline-revg-negative
REVG_OUTLINE_LEFS = $(subst RM_IHPSG13_2P_1024x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist,$(LEFS))
REVG_OUTLINE_NEGATIVE = build/revg-outline-negative

.PHONY: outline-revg-negative

outline-revg-negative: build/revg/syn/$(DESIGN).v
	mkdir -p $(REVG_OUTLINE_NEGATIVE)
	set -e; for arrangement in A B; do \
	  for case in "--side-gap 120" "--channel 600"; do \
	    if python3 flow/outline_revg.py --netlist $< --lef $(REVG_OUTLINE_LEFS) --arrangement $$arrangement $$case \
	         --output $(REVG_OUTLINE_NEGATIVE)/floorplan.mk > $(REVG_OUTLINE_NEGATIVE)/outline.log 2>&1; then \
	      echo "outline-revg-negative: arrangement $$arrangement with $$case passed"; exit 1; fi; \
	    tail -n 1 $(REVG_OUTLINE_NEGATIVE)/outline.log; \
	  done; \
	done
	@echo "the outline script fails on both arrangements with rows or a stack that do not fit"
