# Revision D1: ECO 3 on revision D's routed database, on spare cells and the masks Metal1 to Metal4 and Via1 to
# Via3 alone. The connections change on the database; the wiring is cut, routed in a scratch DEF in which every
# other shape is fixed, and spliced back; the flow's final report and GDS steps then run on the result.
#   make revd1    the steps below to build/revd1/final

REVD1_BUILD = build/eco/revd1
REVD_RESULTS = build/revd/pnr/results/ihp-sg13g2/$(DESIGN)/revd
REVD1_RESULTS = build/revd1/pnr/results/ihp-sg13g2/$(DESIGN)/revd1
REVD1_REPORTS = build/revd1/pnr/reports/ihp-sg13g2/$(DESIGN)/revd1
eco_config_revd = signoff/tonlesap_fec_revd.toml

# Spares and joining pins that the router could not reach cleanly in an earlier pass (run revd1-01), left out by
# name: pins under another net's Metal2 or beside a rail, and cluster 2's low-tied cells, whose tie net, once routed
# afresh, could not reach an unused input under another net's wire
ECO3_AVOID = spare_3_or2_1 spare_14_and2_1_a spare_13_inv_2_a spare_13_and2_1_a spare_2_inv_2_a \
             spare_2_inv_2_b spare_2_buf_4 spare_2_mux2_1 spare_1_mux2_1 spare_12_and2_1_b spare_12_and2_1_c
ECO3_AVOID_ANCHOR = u_regs._1073_/B_N

REVD1_ENV = $(ECO_ENV) ECO_SDC=$(REVC_SDC) ECO3_LEFS='$(LEFS)'
REVD1_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config_revd.mk) \
             FLOW_VARIANT=revd1 WORK_HOME=$(abspath build/revd1/pnr) NETLIST=$(abspath build/revd/syn/$(DESIGN).v) \
             FLOORPLAN_SIZES=$(abspath build/revd/pnr/floorplan.mk)

.PHONY: revd1

revd1: build/revd1/final/$(DESIGN).gds

# Patch points by name and function in revision D's routed netlist
$(REVD1_BUILD)/points.tcl: build/revd/final/$(DESIGN).v flow/eco/eco3_points.py flow/eco/netlist_sim.py
	mkdir -p $(@D)
	python3 flow/eco/eco3_points.py --netlist $< --output $@ \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(@D)/points.log
	cat $(@D)/points.log

# Connections onto the spares, on the database, with revision D's sign-off parasitics for the slack before
$(REVD1_BUILD)/connected.def: build/revd/final/$(DESIGN).def $(call eco_spef,revd,slow_1p08V_125C) \
    $(REVD1_BUILD)/points.tcl flow/eco/eco3.tcl $(ECO_COMMON) flow/eco/revd1.mk
	ECO_START_ODB=$(REVD_RESULTS)/6_final.odb ECO_SPEF_SLOW=$(call eco_spef,revd,slow_1p08V_125C) \
	ECO_SPEF_FAST=$(call eco_spef,revd,fast_1p32V_m40C) ECO3_POINTS=$(REVD1_BUILD)/points.tcl \
	ECO3_CHANGES=$(REVD1_BUILD)/changes.txt ECO3_USED=$(REVD1_BUILD)/spares_used.txt \
	ECO3_BEFORE=$(REVD1_BUILD)/slack_before.txt ECO3_CONNECTED_DEF=$@.new ECO3_AVOID='$(ECO3_AVOID)' \
	ECO_REPORTS=$(REVD1_BUILD) $(REVD1_ENV) $(ECO_RUN) flow/eco/eco3.tcl > $(REVD1_BUILD)/connect.log 2>&1 \
	  || { tail -30 $(REVD1_BUILD)/connect.log; exit 1; }
	mv $@.new $@

# Cut at the moved pins, and the scratch DEF of the new connections
$(REVD1_BUILD)/scratch.def: $(REVD1_BUILD)/connected.def flow/eco/eco3_wires.py flow/eco/revd1.mk
	openroad -python -no_init -exit flow/eco/eco3_wires.py -- cut --def $< --lef $(LEFS) \
	  --start-def build/revd/final/$(DESIGN).def \
	  --changes $(REVD1_BUILD)/changes.txt --cut-def $(REVD1_BUILD)/cut.def --scratch-def $@.new \
	  --routes $(REVD1_BUILD)/routes.txt --report $(REVD1_BUILD)/wiring.txt --avoid-anchor $(ECO3_AVOID_ANCHOR) \
	  > $(REVD1_BUILD)/cut.log 2>&1 \
	  || { tail -30 $(REVD1_BUILD)/cut.log; exit 1; }
	mv $@.new $@

$(REVD1_BUILD)/routed.def: $(REVD1_BUILD)/scratch.def flow/eco/eco3_route.tcl
	ECO3_SCRATCH_DEF=$< ECO3_ROUTED_DEF=$@.new ECO3_DRC=$(REVD1_BUILD)/route_drc.rpt OR_SEED=1 \
	  ECO3_ANTENNA=$(REVD1_BUILD)/antenna.rpt \
	  ECO3_LEFS='$(LEFS)' $(ECO_RUN) flow/eco/eco3_route.tcl > $(REVD1_BUILD)/route.log 2>&1 \
	  || { tail -30 $(REVD1_BUILD)/route.log; exit 1; }
	python3 flow/eco/eco3_wires.py check --drc $(REVD1_BUILD)/route_drc.rpt --routes $(REVD1_BUILD)/routes.txt \
	  --summary $(REVD1_BUILD)/route_check.txt
	mv $@.new $@

$(REVD1_BUILD)/spliced.def: $(REVD1_BUILD)/routed.def flow/eco/eco3_wires.py
	python3 flow/eco/eco3_wires.py splice --cut-def $(REVD1_BUILD)/cut.def --routed-def $< \
	  --routes $(REVD1_BUILD)/routes.txt --output $@.new
	mv $@.new $@

$(REVD1_RESULTS)/6_1_fill.odb: $(REVD1_BUILD)/spliced.def flow/eco/eco3_db.tcl
	mkdir -p $(@D) $(REVD1_REPORTS)
	ECO3_SPLICED_DEF=$< ECO3_RESULT_ODB=$@.new ECO3_LEFS='$(LEFS)' $(ECO_RUN) flow/eco/eco3_db.tcl \
	  > $(REVD1_BUILD)/db.log 2>&1 || { tail -30 $(REVD1_BUILD)/db.log; exit 1; }
	cp $(REVD_RESULTS)/6_final.sdc $(@D)/6_1_fill.sdc
	mv $@.new $@

build/revd1/final/$(DESIGN).gds: $(REVD1_RESULTS)/6_1_fill.odb
	$(REVD1_ORFS) do-6_report
	cp $(REVD1_RESULTS)/6_1_fill.sdc $(REVD1_RESULTS)/6_final.sdc
	$(REVD1_ORFS) do-gds
	mkdir -p $(@D)
	cp $(REVD1_RESULTS)/6_final.def $(@D)/$(DESIGN).def
	cp $(REVD1_RESULTS)/6_final.v $(@D)/$(DESIGN).v
	cp $(REVD1_REPORTS)/clock_tree_final.txt $(REVD1_REPORTS)/final_summary.txt $(@D)/
	cp $(REVD1_RESULTS)/6_final.gds $@

build/revd/final/$(DESIGN).def build/revd/final/$(DESIGN).v: build/revd/final/$(DESIGN).gds

# Hold at the SRAM inputs of revision D at the fast corner, on its sign-off parasitics, with revision C's worst pin
build/revd/sram_hold.txt: build/revd/final/$(DESIGN).def $(call eco_spef,revd,slow_1p08V_125C) flow/sram_hold_report.tcl
	FLOW_DIR=$(CURDIR)/flow ECO_START_ODB=$(REVD_RESULTS)/6_final.odb ECO_SPEF_SLOW=$(call eco_spef,revd,slow_1p08V_125C) \
	ECO_SPEF_FAST=$(call eco_spef,revd,fast_1p32V_m40C) SRAM_HOLD_PIN='u_rng.u_macro/A_DIN[24]' $(REVD1_ENV) \
	  $(ECO_RUN) flow/sram_hold_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	grep -E '^(SRAM input|hold )' $@.log > $@
	cat $@

# Slack at the rewired endpoints after the step, on revision D1's sign-off parasitics, beside the slack before
REVD1_PARASITICS ?= build/signoff/revd1/parasitics

$(REVD1_BUILD)/slack_after.txt: build/revd1/final/$(DESIGN).def flow/eco/eco3_slack.tcl
	test -s $(REVD1_PARASITICS)/slow_1p08V_125C.spef || { echo "no parasitics of revision D1 in $(REVD1_PARASITICS)"; exit 1; }
	ECO_START_ODB=$(REVD1_RESULTS)/6_final.odb ECO_SPEF_SLOW=$(REVD1_PARASITICS)/slow_1p08V_125C.spef \
	ECO_SPEF_FAST=$(REVD1_PARASITICS)/fast_1p32V_m40C.spef ECO3_SLACK=$@.new $(REVD1_ENV) \
	  $(ECO_RUN) flow/eco/eco3_slack.tcl > $(REVD1_BUILD)/slack_after.log 2>&1 \
	  || { tail -20 $(REVD1_BUILD)/slack_after.log; exit 1; }
	mv $@.new $@
	paste -d' ' $(REVD1_BUILD)/slack_before.txt $@ | \
	  awk '{printf "%-22s setup %6.3f -> %6.3f  hold %6.3f -> %6.3f\n", $$1, $$2, $$5, $$3, $$6}'
