# Tonlesap-FEC build: synthesis and the layout through GDS, with each stage's database and DEF under build/

VARIANT ?= base

# Revisions C and D are laid out from their own synthesis and flow settings, in their own folders. Revision D1 is
# revision D's layout changed on its metal layers, so it keeps revision D's netlist and settings.
# Revision E is laid out anew from its own synthesis, settings and outline, in its own folder.
ifeq ($(VARIANT),reve)
NETLIST ?= build/reve/syn/tonlesap_fec.v
PNR_DIR ?= build/reve/pnr
FLOW_CONFIG ?= flow/config_reve.mk
FLOORPLAN_SCRIPT = flow/outline.py
endif

# Revision F is laid out anew from its own synthesis in revision E's outline, in its own folder
ifeq ($(VARIANT),revf)
NETLIST ?= build/revf/syn/tonlesap_fec.v
PNR_DIR ?= build/revf/pnr
FLOW_CONFIG ?= flow/config_revf.mk
FLOORPLAN_SCRIPT = flow/outline_revf.py
FLOORPLAN_ARGS = --outline build/reve/pnr/floorplan.mk
endif

# Revision G is laid out anew from its own synthesis in an outline of its own, in its own folder
ifeq ($(VARIANT),revg)
NETLIST ?= build/revg/syn/tonlesap_fec.v
PNR_DIR ?= build/revg/pnr
FLOW_CONFIG ?= flow/config_revg.mk
FLOORPLAN_SCRIPT = flow/outline_revg.py
REVG_ARRANGEMENT ?= A
REVG_OUTLINE_ARGS ?=
FLOORPLAN_ARGS = --arrangement $(REVG_ARRANGEMENT) $(REVG_OUTLINE_ARGS)
endif

# Revision E1 is revision E's layout changed on its metal layers, so it keeps revision E's netlist and settings
ifeq ($(VARIANT),reve1)
NETLIST ?= build/reve/syn/tonlesap_fec.v
PNR_DIR ?= build/reve1/pnr
FLOW_CONFIG ?= flow/config_reve.mk
endif

# Revisions A1 and G1 are revisions A's and G's layouts with ECO 5, so they keep those netlists and settings
ifeq ($(VARIANT),reva1)
NETLIST ?= build/syn/tonlesap_fec.v
PNR_DIR ?= build/reva1/pnr
FLOW_CONFIG ?= flow/config.mk
endif

ifeq ($(VARIANT),revg1)
NETLIST ?= build/revg/syn/tonlesap_fec.v
PNR_DIR ?= build/revg1/pnr
FLOW_CONFIG ?= flow/config_revg.mk
endif

ifneq ($(filter revc revd revd1,$(VARIANT)),)
LAYOUT_REVISION = $(patsubst revd1,revd,$(VARIANT))
NETLIST ?= build/$(LAYOUT_REVISION)/syn/tonlesap_fec.v
PNR_DIR ?= build/$(VARIANT)/pnr
FLOW_CONFIG ?= flow/config_$(LAYOUT_REVISION).mk
endif

NETLIST ?= build/syn/tonlesap_fec.v
PNR_DIR ?= build/pnr
FLOW_CONFIG ?= flow/config.mk

include tools/pnr.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
# Revision G's symbol banks are the 256-row macro
ifneq ($(filter revg revg1,$(VARIANT)),)
MACROS := $(subst RM_IHPSG13_2P_1024x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist,$(MACROS))
endif
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
       $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
DESIGN = tonlesap_fec
RESULTS = $(PNR_DIR)/results/ihp-sg13g2/$(DESIGN)/$(VARIANT)
REPORTS = $(PNR_DIR)/reports/ihp-sg13g2/$(DESIGN)/$(VARIANT)
PNR_LOGS = $(PNR_DIR)/logs/ihp-sg13g2/$(DESIGN)/$(VARIANT)
FINAL_DIR ?= build/$(VARIANT)/final
# Revision C's functional constraints sit beside the others and are used by its own variant only
REVC_SDC = flow/constraints/tonlesap_fec_revc_func.sdc
CONSTRAINTS = $(filter-out $(REVC_SDC),$(wildcard flow/constraints/*.sdc))
SYN_SDC_ALL = $(CONSTRAINTS)
ifneq ($(filter revc revd revd1,$(VARIANT)),)
CONSTRAINTS += $(REVC_SDC)
REVC_PIN_DEF = build/base/final/tonlesap_fec.def
VIEWS_SDC_func = $(REVC_SDC)
endif
ifneq ($(filter reve reve1 revf revg revg1,$(VARIANT)),)
CONSTRAINTS += $(REVC_SDC)
VIEWS_SDC_func = $(REVC_SDC)
endif
FLOORPLAN_SCRIPT ?= flow/floorplan.py

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       FLOW_VARIANT=$(VARIANT) \
       WORK_HOME=$(abspath $(PNR_DIR)) \
       NETLIST=$(abspath $(NETLIST)) \
       FLOORPLAN_SIZES=$(abspath $(PNR_DIR)/floorplan.mk)

WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -no_init -exit flow/write_def.tcl

.PHONY: all synth floorplan place cts grt route final signoff-only check early pictures FORCE
all: final

include tools/synth.mk

synth: synth-netlist

# Content stamps
# A stage reruns only when the content of its inputs changes, not their dates. Its stamp is rewritten only
# when the hash of those inputs changes, and make sees a new date only then.
define stamp
	@mkdir -p $(dir $(1))
	@cat $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "changed: $(1)"; fi
endef

# Revision C's own settings and scripts join every stage's inputs, and revision D's spares after them
REVC_INPUTS = $(if $(filter revc revd,$(VARIANT)),flow/config_revc.mk flow/pins_from_def.tcl flow/reset_tree.tcl \
                flow/reset_report.tcl flow/dout_report.tcl \
                flow/macro_clock.tcl) \
              $(if $(filter revd,$(VARIANT)),flow/config_revd.mk flow/spares.tcl flow/sram_hold.tcl \
                flow/cts_post_revd.tcl flow/clock_balance.tcl) \
              $(if $(filter reve,$(VARIANT)),$(REVE_INPUTS)) $(if $(filter revf,$(VARIANT)),$(REVF_INPUTS)) \
              $(if $(filter revg,$(VARIANT)),$(REVG_INPUTS))
FLOORPLAN_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl flow/tracks.tcl \
                   flow/fastroute.tcl
PLACE_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/place_global.tcl flow/capture_place.tcl flow/capture_registers.tcl \
               flow/scan_stitch.tcl flow/place_detail.tcl flow/issue_padding.tcl flow/place_report.tcl
CTS_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/cts_pre.tcl flow/cts_post.tcl flow/issue_padding.tcl \
             flow/clock_report.tcl flow/capture_registers.tcl flow/stage_report.tcl $(CONSTRAINTS)
GRT_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/grt_pre.tcl flow/grt_post.tcl flow/fastroute.tcl \
             flow/issue_padding.tcl flow/stage_report.tcl flow/route_check.py
ROUTE_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/route_pre.tcl flow/route_post.tcl flow/route_check.py
FINAL_INPUTS = $(REVC_INPUTS) flow/config.mk tools/pnr.mk flow/final_post.tcl flow/clock_report.tcl flow/stage_report.tcl

$(PNR_DIR)/synth.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(CONSTRAINTS))

$(PNR_DIR)/floorplan.sha: $(PNR_DIR)/synth.sha $(REVC_PIN_DEF) FORCE
	$(call stamp,$@,$< $(FLOORPLAN_INPUTS) $(REVC_PIN_DEF))

$(PNR_DIR)/place.sha: $(PNR_DIR)/floorplan.sha FORCE
	$(call stamp,$@,$< $(PLACE_INPUTS))

$(PNR_DIR)/cts.sha: $(PNR_DIR)/place.sha FORCE
	$(call stamp,$@,$< $(CTS_INPUTS))

$(PNR_DIR)/grt.sha: $(PNR_DIR)/cts.sha FORCE
	$(call stamp,$@,$< $(GRT_INPUTS))

$(PNR_DIR)/route.sha: $(PNR_DIR)/grt.sha FORCE
	$(call stamp,$@,$< $(ROUTE_INPUTS))

$(PNR_DIR)/final.sha: $(PNR_DIR)/route.sha FORCE
	$(call stamp,$@,$< $(FINAL_INPUTS))

# Die size
$(PNR_DIR)/floorplan.mk: $(PNR_DIR)/synth.sha $(FLOORPLAN_SCRIPT) flow/floorplan.py
	python3 $(FLOORPLAN_SCRIPT) --netlist $(NETLIST) $(FLOORPLAN_ARGS) --output $@ \
	  --lef $(LEFS) | tee $(PNR_DIR)/floorplan.txt

# Netlist into the flow
# The constraints are copied beside the flow's copy of the SDC, which sources its shared part by path.
$(RESULTS)/1_synth.odb: $(PNR_DIR)/synth.sha | $(PNR_DIR)/floorplan.mk
	mkdir -p $(RESULTS)
	cp $(CONSTRAINTS) $(RESULTS)/
	$(ORFS) do-yosys do-1_synth

# Floorplan: die, scan flops, macros, pins, rows and grid
$(RESULTS)/2_floorplan.odb: $(PNR_DIR)/floorplan.sha $(PNR_DIR)/floorplan.mk $(RESULTS)/1_synth.odb
	$(ORFS) do-floorplan
	$(call WRITE_DEF,$@,$(RESULTS)/2_floorplan.def)

floorplan: $(RESULTS)/2_floorplan.odb

# Placement, scan stitching and placed timing
$(RESULTS)/3_place.odb: $(PNR_DIR)/place.sha $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place
	$(call WRITE_DEF,$@,$(RESULTS)/3_place.def)
	cp $(RESULTS)/3_place.def $(PNR_DIR)/placed.def
	cp $(RESULTS)/3_place.sdc $(PNR_DIR)/placed.sdc
	cp $(REPORTS)/placed_timing.txt $(PNR_DIR)/placed_timing.txt

place: $(RESULTS)/3_place.odb

# Clock tree, timing repair on the tree and the clock figures, which must meet their limits
$(RESULTS)/4_cts.odb: $(PNR_DIR)/cts.sha $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	$(call WRITE_DEF,$@,$(RESULTS)/4_cts.def)
	cp $(REPORTS)/clock_tree_cts.txt $(REPORTS)/cts_summary.txt $(PNR_DIR)/
	cat $(PNR_DIR)/clock_tree_cts.txt
	grep -q '^limits met' $(PNR_DIR)/clock_tree_cts.txt || { mv $@ $(RESULTS)/4_cts-missed.odb; exit 1; }

cts: $(RESULTS)/4_cts.odb

# Global routing, which stops on overflow, with repair and antenna diodes
$(RESULTS)/5_1_grt.odb: $(PNR_DIR)/grt.sha $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt
	$(call WRITE_DEF,$@,$(RESULTS)/5_1_grt.def)
	cp $(REPORTS)/grt_summary.txt $(PNR_DIR)/
	python3 flow/route_check.py --global-log $(PNR_LOGS)/5_1_grt.log \
	  || { mv $@ $(RESULTS)/5_1_grt-overflow.odb; exit 1; }

grt: $(RESULTS)/5_1_grt.odb

# Fill, detailed routing with antenna repair; no violation may be left
$(RESULTS)/5_route.odb: $(PNR_DIR)/route.sha $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call WRITE_DEF,$@,$(RESULTS)/5_route.def)
	python3 flow/route_check.py --detail-log $(PNR_LOGS)/5_2_route.log --drc $(REPORTS)/5_route_drc.rpt \
	  || { mv $@ $(RESULTS)/5_route-failed.odb; exit 1; }

route: $(RESULTS)/5_route.odb

# Extraction, final timing and clock figures, GDS, and the files that sign-off reads. The metal-only revisions
# D1 and E1 and the ECO 5 revisions A1 and G1 get theirs from their own steps.
ifeq ($(filter revd1 reve1 reva1 revg1,$(VARIANT)),)
$(FINAL_DIR)/$(DESIGN).gds: $(PNR_DIR)/final.sha $(RESULTS)/5_route.odb
	$(ORFS) do-finish
	$(ORFS) do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.def $(FINAL_DIR)/$(DESIGN).def
	cp $(RESULTS)/6_final.v $(FINAL_DIR)/$(DESIGN).v
	cp $(REPORTS)/clock_tree_final.txt $(REPORTS)/final_summary.txt $(FINAL_DIR)/
	cat $(FINAL_DIR)/clock_tree_final.txt
	cp $(RESULTS)/6_final.gds $@
endif

final: $(FINAL_DIR)/$(DESIGN).gds

signoff-only: $(FINAL_DIR)/$(DESIGN).gds
	$(SIGNOFF_RUN) signoff/tonlesap_fec.toml --only slack,electrical,placement,routing --out build/signoff-quick

check: $(RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --def $(PNR_DIR)/placed.def --config flow/config.mk \
	  --sizes $(PNR_DIR)/floorplan.mk --lef $(LEFS)

# Pictures of the floorplan, the placement, the routed layout and the congestion map, without the supply wires
# that would hide the cells
pictures: $(PNR_DIR)/floorplan.png $(PNR_DIR)/placed.png $(PNR_DIR)/routed.png $(PNR_DIR)/congestion.png

$(PNR_DIR)/floorplan.png: $(RESULTS)/2_floorplan.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(RESULTS)/2_floorplan.def > $(PNR_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PNR_DIR)/picture.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl

$(PNR_DIR)/placed.png: $(RESULTS)/3_place.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(PNR_DIR)/placed.def > $(PNR_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PNR_DIR)/picture.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl

$(PNR_DIR)/routed.png: $(FINAL_DIR)/$(DESIGN).gds
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(FINAL_DIR)/$(DESIGN).def > $(PNR_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PNR_DIR)/picture.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl

# The congestion map comes from OpenROAD's own global route of the placed design, with the flow's layers
# and capacities, since the router's database cannot be read there
$(PNR_DIR)/congestion.png: $(RESULTS)/5_1_grt.odb
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(RESULTS)/4_cts.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 FLOW_DIR=$(abspath flow) MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  openroad -no_init -threads 4 -exit flow/congestion_picture.tcl > $(PNR_DIR)/congestion_picture.log

early: $(RESULTS)/3_place.odb
	$(SIGNOFF_RUN) signoff/tonlesap_fec.toml --early $(PNR_DIR)/placed.def --out $(PNR_DIR)/early
include flow/ci.mk
include flow/views.mk
include flow/power.mk
include flow/eco/layout.mk
include eco/eco.mk
include model/model.mk
include model/streams/streams.mk
include signoff/scripts/ownchecks.mk
include signoff/scripts/reset_crossing.mk
include tb/proofs/proofs.mk
include flow/revc.mk
include flow/revd.mk
include flow/reve.mk
include flow/reve1.mk
include flow/revf.mk
include eco/revg/src.mk
include flow/revg.mk
include eco/revf/plan.mk
include eco/revf/gates.mk
include eco/revf/equiv.mk
include eco/revf/proofs.mk
include eco/revg/checks.mk
include eco/eco5.mk
include flow/eco/eco5.mk
include flow/eco/revd1.mk
include flow/eco/reve1.mk
include flow/eco/reve1_checks.mk
include tb/revc/revc.mk
include eco/eco3.mk
include eco/eco4.mk
