# Revisions A1 and G1: ECO 5 on the routed layouts of revisions A and G. The step reads the start database with
# the start's sign-off parasitics, patches the netlist in place and routes the changed nets incrementally; the
# flow's final report and GDS steps then run on the result as a layout variant of its own.
#   make reva1, make revg1    the step and the final views, in build/reva1/final and build/revg1/final

eco_config_revg = signoff/tonlesap_fec_revg.toml

ECO5_START_reva1 = base
ECO5_START_revg1 = revg
ECO5_START_ODB_reva1 = build/pnr/results/ihp-sg13g2/$(DESIGN)/base/6_final.odb
ECO5_START_ODB_revg1 = build/revg/pnr/results/ihp-sg13g2/$(DESIGN)/revg/6_final.odb
ECO5_CONFIG_MK_reva1 = flow/config.mk
ECO5_CONFIG_MK_revg1 = flow/config_revg.mk
ECO5_NETLIST_reva1 = build/syn/$(DESIGN).v
ECO5_NETLIST_revg1 = build/revg/syn/$(DESIGN).v
ECO5_SIZES_reva1 = build/pnr/floorplan.mk
ECO5_SIZES_revg1 = build/revg/pnr/floorplan.mk
ECO5_SDC_reva1 = flow/constraints/tonlesap_fec_func.sdc
ECO5_SDC_revg1 = $(REVC_SDC)

# Revision G's symbol banks are the 256-row macro
eco5_liberty = $(if $(filter revg1,$(1)),$(subst $(REVG_BANK_OLD),$(REVG_BANK_NEW),$(call views_liberty,$(2))),$(call views_liberty,$(2)))
eco5_results = build/$(1)/pnr/results/ihp-sg13g2/$(DESIGN)/$(1)
eco5_reports = build/$(1)/pnr/reports/ihp-sg13g2/$(DESIGN)/$(1)
eco5_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ECO5_CONFIG_MK_$(1))) \
            FLOW_VARIANT=$(1) WORK_HOME=$(abspath build/$(1)/pnr) NETLIST=$(abspath $(ECO5_NETLIST_$(1))) \
            FLOORPLAN_SIZES=$(abspath $(ECO5_SIZES_$(1)))

$(ECO5_START_ODB_revg1): build/revg/final/$(DESIGN).gds

define eco5_step
$(call eco5_results,$(1))/6_1_fill.odb: $(ECO5_START_ODB_$(1)) \
    $(call eco_spef,$(ECO5_START_$(1)),slow_1p08V_125C) build/$(1)/syn/$(DESIGN).v flow/eco/eco5.tcl $(ECO_COMMON)
	mkdir -p $$(@D) $(call eco5_reports,$(1)) $(ECO_BUILD)/$(1)
	ECO_START_ODB=$(ECO5_START_ODB_$(1)) ECO_SPEF_SLOW=$(call eco_spef,$(ECO5_START_$(1)),slow_1p08V_125C) \
	ECO_SPEF_FAST=$(call eco_spef,$(ECO5_START_$(1)),fast_1p32V_m40C) \
	ECO_REFERENCE=build/$(1)/syn/$(DESIGN).v ECO_RESULT_ODB=$$@.new ECO_REPORTS=$(call eco5_reports,$(1)) \
	$(ECO_ENV) SLOW_LIB_FILES='$(call eco5_liberty,$(1),slow)' FAST_LIB_FILES='$(call eco5_liberty,$(1),fast)' \
	ECO_SDC=$(ECO5_SDC_$(1)) $(ECO_RUN) flow/eco/eco5.tcl > $(ECO_BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$(1)/eco.log; exit 1; }
	python3 flow/route_check.py --detail-log $(ECO_BUILD)/$(1)/eco.log --drc $(call eco5_reports,$(1))/route_drc.rpt
	cp $(dir $(ECO5_START_ODB_$(1)))6_final.sdc $$(@D)/6_1_fill.sdc
	mv $$@.new $$@

build/$(1)/final/$(DESIGN).gds: $(call eco5_results,$(1))/6_1_fill.odb
	$(call eco5_orfs,$(1)) do-6_report
	cp $(call eco5_results,$(1))/6_1_fill.sdc $(call eco5_results,$(1))/6_final.sdc
	$(call eco5_orfs,$(1)) do-gds
	mkdir -p $$(@D)
	cp $(call eco5_results,$(1))/6_final.def $$(@D)/$(DESIGN).def
	cp $(call eco5_results,$(1))/6_final.v $$(@D)/$(DESIGN).v
	cp $(call eco5_reports,$(1))/clock_tree_final.txt $(call eco5_reports,$(1))/final_summary.txt $$(@D)/
	cp $(call eco5_results,$(1))/6_final.gds $$@

$(call eco5_results,$(1))/6_final.odb build/$(1)/final/$(DESIGN).def build/$(1)/final/$(DESIGN).v: \
    build/$(1)/final/$(DESIGN).gds

.PHONY: $(1)
$(1): build/$(1)/final/$(DESIGN).gds
endef

$(foreach level,reva1 revg1,$(eval $(call eco5_step,$(level))))

# Delay from each reset port to its first flop in the other domain, on a level's final layout and its sign-off
# parasitics (make eco5-reset-paths LEVEL=reva1, or revg1); PATHS_WINDOW replaces the 0.5 ns setup and hold window
.PHONY: eco5-reset-paths

eco5-reset-paths:
	@test -n "$(filter reva1 revg1,$(LEVEL))" || { echo "eco5-reset-paths: LEVEL is reva1 or revg1"; exit 2; }
	mkdir -p build/ownchecks/$(LEVEL)
	PATHS_LEFS='$(LEFS:RM_IHPSG13_2P_1024x32_c2_bm_bist.lef=$(if $(filter revg1,$(LEVEL)),$(REVG_BANK_NEW),RM_IHPSG13_2P_1024x32_c2_bm_bist).lef)' \
	$(if $(PATHS_WINDOW),PATHS_WINDOW=$(PATHS_WINDOW)) PATHS_LIBS='$(call eco5_liberty,$(LEVEL),slow)' PATHS_DEF=build/$(LEVEL)/final/$(DESIGN).def \
	PATHS_SDC=build/signoff/$(LEVEL)/timing/func/slow_1p08V_125C/effective.sdc \
	PATHS_SPEF=build/signoff/$(LEVEL)/parasitics/slow_1p08V_125C.spef \
	  openroad -no_init -threads 2 -exit flow/eco/eco5_reset_paths.tcl > build/ownchecks/$(LEVEL)/reset_paths.txt 2>&1 \
	  || { tail -20 build/ownchecks/$(LEVEL)/reset_paths.txt; exit 1; }
	grep '^reset path' build/ownchecks/$(LEVEL)/reset_paths.txt
