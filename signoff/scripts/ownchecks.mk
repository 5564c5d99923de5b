# The project's own checks beside the sign-off command: scan shift, unknowns after reset, clock tree, and the
# cells and function of each ECO step

# Layout level: base, eco1 or eco2; without one the checks read the placed design and the root design.json
LEVEL ?=
level_design = $(if $(filter base,$(1)),design.json,build/$(1)/src/design.json)
level_def = build/$(1)/final/$(DESIGN).def

# Flops that each ECO step adds, and the chains they join
SCAN_EXPECT_eco1 = --expect 'u_replay.u_issue.oldest_passed*' 3 3
SCAN_EXPECT_eco2 = $(SCAN_EXPECT_eco1) --expect 'u_regs.inactive_overflow*' 0-6 1

ifneq ($(LEVEL),)
OWNCHECKS_DIR    ?= build/ownchecks/$(LEVEL)
OWNCHECKS_DESIGN ?= $(call level_design,$(LEVEL))
SCAN_DEF         ?= $(call level_def,$(LEVEL))
SCAN_EXPECT      ?= $(SCAN_EXPECT_$(LEVEL))
CLOCK_DEF        ?= $(call level_def,$(LEVEL))
CLOCK_PARASITICS ?= build/signoff/$(LEVEL)/parasitics
CLOCK_SPEF       ?= slow=$(CLOCK_PARASITICS)/slow_1p08V_125C.spef fast=$(CLOCK_PARASITICS)/fast_1p32V_m40C.spef
endif

OWNCHECKS_DIR    ?= build/ownchecks
OWNCHECKS_DESIGN ?= design.json
SCAN_DEF         ?= build/pnr/placed.def
SCAN_NETLIST     ?= $(OWNCHECKS_DIR)/scan_netlist.v
SCAN_EXPECT      ?=
CLOCK_DEF        ?= build/pnr/placed.def
CLOCK_SPEF       ?=
CLOCK_CORNERS    ?= slow fast

OWNCHECKS_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
OWNCHECKS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(OWNCHECKS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
OWNCHECKS_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ECO_LEVELS = eco1 eco2

.PHONY: scan-sim xcheck clock-check moved-cells ownchecks $(ECO_LEVELS:%=equiv-%) FORCE

ownchecks: scan-sim xcheck clock-check $(if $(filter $(ECO_LEVELS),$(LEVEL)),moved-cells equiv-$(LEVEL))

# Netlist of the placed or routed DEF
$(OWNCHECKS_DIR)/scan_netlist.v: $(SCAN_DEF) FORCE
	mkdir -p $(OWNCHECKS_DIR)
	LEFS='$(OWNCHECKS_LEFS)' DEF=$(SCAN_DEF) NETLIST=$@ \
	  openroad -no_init -threads 2 -exit signoff/scripts/def_to_verilog.tcl > $(OWNCHECKS_DIR)/scan_netlist.log 2>&1 \
	  || { tail -20 $(OWNCHECKS_DIR)/scan_netlist.log; exit 1; }

scan-sim: $(SCAN_NETLIST)
	python3 signoff/scripts/scan_sim.py --netlist $(SCAN_NETLIST) --liberty $(OWNCHECKS_LIBERTY) \
	  --work $(OWNCHECKS_DIR)/scan $(SCAN_EXPECT)

xcheck: $(OWNCHECKS_DESIGN)
	python3 signoff/scripts/xcheck.py --design $(OWNCHECKS_DESIGN) --work $(OWNCHECKS_DIR)/xcheck

clock-check: $(CLOCK_DEF)
	python3 signoff/scripts/clock_check.py --def $(CLOCK_DEF) $(addprefix --spef ,$(CLOCK_SPEF)) \
	  --corners $(CLOCK_CORNERS) --design $(OWNCHECKS_DESIGN) --work $(OWNCHECKS_DIR)/clock

# Start layout and limit come from the step's sign-off configuration
moved-cells:
	mkdir -p $(OWNCHECKS_DIR)
	python3 signoff/scripts/moved_cells.py --config signoff/tonlesap_fec_$(LEVEL).toml \
	  $(addprefix --def ,$(MOVED_DEF)) --list $(OWNCHECKS_DIR)/moved_cells.txt

# Final netlist of a step against its patched RTL, in two proofs: the step's own synthesis of the patched RTL
# against that RTL, with its stages as hints, and the final netlist against that synthesis. The final netlist
# holds the base synthesis with the ECO's gates, so no synthesis stages describe it, and the proof straight to
# the RTL ended with no answer. The netlists are taken as they are and never rebuilt here.
$(ECO_LEVELS:%=equiv-%): equiv-%: %-synth
	test -s build/$*/final/$(DESIGN).v || { echo "equiv-$*: no netlist build/$*/final/$(DESIGN).v"; exit 1; }
	$(MAKE) --no-print-directory -o build/$*/syn/$(DESIGN).v equiv EQUIV_NETLIST=build/$*/syn/$(DESIGN).v \
	  EQUIV_NAME=$*-synth SYN_RTL="$(call eco_rtl,$*)" SYN_STAGES=build/$*/syn/stages
	$(MAKE) --no-print-directory -o build/$*/final/$(DESIGN).v -o build/$*/syn/$(DESIGN).v equiv-netlists \
	  EQUIV_GOLDEN=build/$*/syn/$(DESIGN).v EQUIV_NETLIST=build/$*/final/$(DESIGN).v EQUIV_NAME=$*-final
