# Tonlesap-FEC build: synthesis, floorplan and placement, with each stage's database and DEF under build/

NETLIST ?= build/syn/tonlesap_fec.v
PNR_DIR ?= build/pnr
VARIANT ?= base

include tools/pnr.mk

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
       $(foreach macro,$(MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
RESULTS = $(PNR_DIR)/results/ihp-sg13g2/tonlesap_fec/$(VARIANT)
REPORTS = $(PNR_DIR)/reports/ihp-sg13g2/tonlesap_fec/$(VARIANT)
CONSTRAINTS = $(wildcard flow/constraints/*.sdc)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       FLOW_VARIANT=$(VARIANT) \
       WORK_HOME=$(abspath $(PNR_DIR)) \
       NETLIST=$(abspath $(NETLIST)) \
       FLOORPLAN_SIZES=$(abspath $(PNR_DIR)/floorplan.mk)

WRITE_DEF = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -no_init -exit flow/write_def.tcl

.PHONY: all synth floorplan place check early pictures FORCE
all: place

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

FLOORPLAN_INPUTS = flow/config.mk tools/pnr.mk flow/floorplan.py flow/floorplan.tcl flow/scan_swap.tcl \
                   flow/macros.tcl flow/pins.tcl flow/rows.tcl flow/pdn.tcl flow/pdn_check.tcl flow/tracks.tcl \
                   flow/fastroute.tcl
PLACE_INPUTS = flow/config.mk tools/pnr.mk flow/scan_stitch.tcl flow/place_detail.tcl flow/place_report.tcl

$(PNR_DIR)/synth.sha: $(NETLIST) FORCE
	$(call stamp,$@,$(NETLIST) $(CONSTRAINTS))

$(PNR_DIR)/floorplan.sha: $(PNR_DIR)/synth.sha FORCE
	$(call stamp,$@,$< $(FLOORPLAN_INPUTS))

$(PNR_DIR)/place.sha: $(PNR_DIR)/floorplan.sha FORCE
	$(call stamp,$@,$< $(PLACE_INPUTS))

# Die size
$(PNR_DIR)/floorplan.mk: $(PNR_DIR)/synth.sha flow/floorplan.py
	python3 flow/floorplan.py --netlist $(NETLIST) $(FLOORPLAN_ARGS) --output $@ \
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

check: $(RESULTS)/3_place.odb
	python3 flow/check_floorplan.py --def $(PNR_DIR)/placed.def --config flow/config.mk \
	  --sizes $(PNR_DIR)/floorplan.mk --lef $(LEFS)

# Pictures of the floorplan and the placement, without the supply wires that would hide the cells
pictures: $(PNR_DIR)/floorplan.png $(PNR_DIR)/placed.png

$(PNR_DIR)/floorplan.png: $(RESULTS)/2_floorplan.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(RESULTS)/2_floorplan.def > $(PNR_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PNR_DIR)/picture.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl

$(PNR_DIR)/placed.png: $(RESULTS)/3_place.odb
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(PNR_DIR)/placed.def > $(PNR_DIR)/picture.def
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$(PNR_DIR)/picture.def PICTURE_PNG=$@ \
	  PICTURE_WIDTH=1000 openroad -no_init -exit flow/picture.tcl

early: $(RESULTS)/3_place.odb
	signoff run signoff/tonlesap_fec.toml --early $(PNR_DIR)/placed.def --out $(PNR_DIR)/early
include flow/ci.mk
include model/model.mk
include signoff/scripts/ownchecks.mk
