# Revision E, the compact derivative: revision D1's function with ECO 3 in RTL and its own ID, laid out anew in
# an outline derived from its synthesized netlist (1.5:1 at 60% starting utilization), with spares placed by logic
#   make reve          synthesis and layout to GDS, in build/reve
#   make reve-synth    synthesis of revision E alone
#   make reve-skew02   trial, not released: revision E's layout at 0.2 ns of tree skew, in build/reve-skew02

.PHONY: reve reve-synth reve-skew02

reve-synth: build/reve/syn/$(DESIGN).v

# Revision E's own settings and scripts, which join every stage's inputs of its layout
REVE_INPUTS = flow/config_revc.mk flow/config_revd.mk flow/config_reve.mk flow/outline.py flow/floorplan_reve.tcl flow/reset_tree.tcl \
              flow/reset_report.tcl flow/dout_report.tcl flow/macro_clock.tcl flow/spares_logic.tcl \
              flow/spare_points.py flow/sram_hold.tcl flow/cts_post_reve.tcl \
              flow/clock_balance_fine.tcl flow/clock_gates.tcl flow/place_global_reve.tcl \
              $(filter-out flow/config_reve.mk,$(FLOW_CONFIG))

ifneq ($(VARIANT),reve)
ifndef ECO_SYNTH
build/reve/syn/$(DESIGN).v: build/reve/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/reve/syn SYN_RTL="$(call eco_rtl,reve)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

# make reve always asks the flow, whose stages decide what to redo; a target that only needs revision E's layout
# takes it as it is once it exists, so that two make runs never lay it out at once
reve: build/reve/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/reve/syn/$(DESIGN).v final VARIANT=reve

build/reve/final/$(DESIGN).gds: build/reve/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/reve/syn/$(DESIGN).v final VARIANT=reve

# Trial of run reve-03, not released, with its own settings and folders
reve-skew02: build/reve/syn/$(DESIGN).v
	$(MAKE) --no-print-directory -o build/reve/syn/$(DESIGN).v final VARIANT=reve \
	  FLOW_CONFIG=flow/config_reve_skew02.mk PNR_DIR=build/reve-skew02/pnr FINAL_DIR=build/reve-skew02/final
endif
endif
