# ECO steps on the routed database: eco1 on base, eco2 on eco1. Each reads its start database and the start's
# sign-off parasitics, patches the netlist in place and routes incrementally; the flow's final report and GDS
# steps then run on the result as a layout variant of its own.

ECO_BUILD = build/eco
ECO_STEPS = eco1 eco2
eco_start_eco1 = base
eco_start_eco2 = eco1
eco_points_eco1 = $(ECO_BUILD)/base/points.tcl
eco_config_base = signoff/tonlesap_fec.toml
eco_config_eco1 = signoff/tonlesap_fec_eco1.toml
eco_config_eco2 = signoff/tonlesap_fec_eco2.toml
eco_results = $(PNR_DIR)/results/ihp-sg13g2/$(DESIGN)/$(1)
eco_reports = $(PNR_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(1)
eco_spef = $(ECO_BUILD)/$(1)/signoff/parasitics/$(2).spef

ECO_ENV = SLOW_LIB_FILES='$(call views_liberty,slow)' FAST_LIB_FILES='$(call views_liberty,fast)' \
          FILL_CELLS='sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1' OR_SEED=1 \
          ECO_SDC=flow/constraints/tonlesap_fec_func.sdc ECO_SET_RC=$(PLATFORM_DIR)/setRC.tcl
ECO_RUN = $(PNR_EXE) -no_init -threads 4 -exit

ECO_COMMON = flow/eco/eco_common.tcl
ECO_POINTS_TOOLS = flow/eco/find_points.py flow/eco/netlist_sim.py

orfs_variant = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
               FLOW_VARIANT=$(1) WORK_HOME=$(abspath $(PNR_DIR)) NETLIST=$(abspath $(NETLIST)) \
               FLOORPLAN_SIZES=$(abspath $(PNR_DIR)/floorplan.mk)

.PHONY: eco-ready eco1 eco2

# Sign-off parasitics of a routed variant, the start of the next step
$(ECO_BUILD)/%/signoff/parasitics/slow_1p08V_125C.spef: build/%/final/$(DESIGN).gds
	mkdir -p $(ECO_BUILD)
	$(SIGNOFF_RUN) $(eco_config_$*) -D variant=$* --only parasitics --out $(ECO_BUILD)/$*/signoff \
	  > $(ECO_BUILD)/$*-parasitics.log 2>&1 || { tail -5 $(ECO_BUILD)/$*-parasitics.log; exit 1; }
	test -s $@ && test -s $(call eco_spef,$*,fast_1p32V_m40C)

# Patch points of ECO 1, found by function in the routed netlist
$(ECO_BUILD)/%/points.tcl: build/%/final/$(DESIGN).v $(ECO_POINTS_TOOLS)
	mkdir -p $(@D)
	python3 flow/eco/find_points.py --netlist $< --output $@ \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib > $(@D)/points.log
	cat $(@D)/points.log

# Figures of the base that ECO 1 and ECO 2 start from
eco-ready: $(ECO_BUILD)/base/ready.txt

$(ECO_BUILD)/base/ready.txt: $(call eco_results,base)/6_final.odb $(call eco_spef,base,slow_1p08V_125C) \
                             $(ECO_BUILD)/base/points.tcl flow/eco/eco_ready.tcl $(ECO_COMMON)
	ECO_START_ODB=$< ECO_SPEF_SLOW=$(call eco_spef,base,slow_1p08V_125C) \
	ECO_SPEF_FAST=$(call eco_spef,base,fast_1p32V_m40C) ECO_POINTS=$(ECO_BUILD)/base/points.tcl \
	ECO_READY_REPORT=$@ $(ECO_ENV) $(ECO_RUN) flow/eco/eco_ready.tcl > $(ECO_BUILD)/base/ready.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/base/ready.log; exit 1; }

# Each step: the patched database, written as the fill stage of its own layout variant
define eco_step
$(call eco_results,$(1))/6_1_fill.odb: $(call eco_results,$(eco_start_$(1)))/6_final.odb \
    $(call eco_spef,$(eco_start_$(1)),slow_1p08V_125C) $(eco_points_$(1)) \
    build/$(1)/syn/$(DESIGN).v flow/eco/$(1).tcl $(ECO_COMMON)
	mkdir -p $$(@D) $(call eco_reports,$(1)) $(ECO_BUILD)/$(1)
	ECO_START_ODB=$$< ECO_SPEF_SLOW=$(call eco_spef,$(eco_start_$(1)),slow_1p08V_125C) \
	ECO_SPEF_FAST=$(call eco_spef,$(eco_start_$(1)),fast_1p32V_m40C) \
	ECO_POINTS=$(eco_points_$(1)) ECO_REFERENCE=build/$(1)/syn/$(DESIGN).v ECO_RESULT_ODB=$$@.new \
	ECO_REPORTS=$(call eco_reports,$(1)) $(ECO_ENV) $(ECO_RUN) flow/eco/$(1).tcl > $(ECO_BUILD)/$(1)/eco.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$(1)/eco.log; exit 1; }
	python3 flow/route_check.py --detail-log $(ECO_BUILD)/$(1)/eco.log --drc $(call eco_reports,$(1))/route_drc.rpt
	cp $(call eco_results,$(eco_start_$(1)))/6_final.sdc $$(@D)/6_1_fill.sdc
	mv $$@.new $$@

build/$(1)/final/$(DESIGN).gds: $(call eco_results,$(1))/6_1_fill.odb
	$(call orfs_variant,$(1)) do-6_report
	cp $(call eco_results,$(1))/6_1_fill.sdc $(call eco_results,$(1))/6_final.sdc
	$(call orfs_variant,$(1)) do-gds
	mkdir -p $$(@D)
	cp $(call eco_results,$(1))/6_final.def $$(@D)/$(DESIGN).def
	cp $(call eco_results,$(1))/6_final.v $$(@D)/$(DESIGN).v
	cp $(call eco_reports,$(1))/clock_tree_final.txt $(call eco_reports,$(1))/final_summary.txt $$(@D)/
	cat $$(@D)/clock_tree_final.txt
	cp $(call eco_results,$(1))/6_final.gds $$@

$(call eco_results,$(1))/6_final.odb build/$(1)/final/$(DESIGN).v: build/$(1)/final/$(DESIGN).gds

$(1): build/$(1)/final/$(DESIGN).gds
endef

$(foreach step,$(ECO_STEPS),$(eval $(call eco_step,$(step))))

$(call eco_results,base)/6_final.odb build/base/final/$(DESIGN).v: build/base/final/$(DESIGN).gds

# Each step's patched RTL, synthesized on its own: the sign-off's equivalence reference after a functional change
eco_rtl = $(shell python3 -c 'import json; print(" ".join(json.load(open("build/$(1)/src/design.json"))["files"]))' 2>/dev/null)

define eco_synth
build/$(1)/syn/$(DESIGN).v: build/$(1)/src/design.json
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/$(1)/syn SYN_RTL="$$(call eco_rtl,$(1))" ECO_SYNTH=1

$(1)-synth: build/$(1)/syn/$(DESIGN).v
endef

ifndef ECO_SYNTH
$(foreach step,$(ECO_STEPS),$(eval $(call eco_synth,$(step))))
endif
