# The project's own checks beside the sign-off command: scan shift, unknowns after reset, clock tree

OWNCHECKS_DIR ?= build/ownchecks
SCAN_DEF      ?= build/pnr/placed.def
SCAN_NETLIST  ?= $(OWNCHECKS_DIR)/scan_netlist.v
CLOCK_DEF     ?= build/pnr/placed.def
CLOCK_SPEF    ?=
CLOCK_CORNERS ?= slow fast

OWNCHECKS_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
OWNCHECKS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(OWNCHECKS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
OWNCHECKS_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: scan-sim xcheck clock-check ownchecks FORCE

ownchecks: scan-sim xcheck clock-check

# Netlist of the placed or routed DEF
$(OWNCHECKS_DIR)/scan_netlist.v: $(SCAN_DEF) FORCE
	mkdir -p $(OWNCHECKS_DIR)
	LEFS='$(OWNCHECKS_LEFS)' DEF=$(SCAN_DEF) NETLIST=$@ \
	  openroad -no_init -threads 2 -exit signoff/scripts/def_to_verilog.tcl > $(OWNCHECKS_DIR)/scan_netlist.log 2>&1 \
	  || { tail -20 $(OWNCHECKS_DIR)/scan_netlist.log; exit 1; }

scan-sim: $(SCAN_NETLIST)
	python3 signoff/scripts/scan_sim.py --netlist $(SCAN_NETLIST) --liberty $(OWNCHECKS_LIBERTY) \
	  --work $(OWNCHECKS_DIR)/scan

xcheck:
	python3 signoff/scripts/xcheck.py --work $(OWNCHECKS_DIR)/xcheck

clock-check: $(CLOCK_DEF)
	python3 signoff/scripts/clock_check.py --def $(CLOCK_DEF) $(addprefix --spef ,$(CLOCK_SPEF)) \
	  --corners $(CLOCK_CORNERS) --work $(OWNCHECKS_DIR)/clock
