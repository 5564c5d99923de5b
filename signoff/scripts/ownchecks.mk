# The project's own checks beside the sign-off command: scan shift, unknowns after reset, clock tree, the
# cells and function of each ECO step, and revision C's floorplan and pins

# Layout level: base, eco1, eco2, revc, revd, revd1, reve, reve1, revf, revg, reva1 or revg1; without one the checks read the placed design and the root design.json
LEVEL ?=
level_design = $(if $(filter base,$(1)),design.json,build/$(1)/src/design.json)
level_def = build/$(1)/final/$(DESIGN).def
level_spef = slow=$(1)/slow_1p08V_125C.spef $(if $(2),typ=$(1)/typ_1p20V_25C.spef) fast=$(1)/fast_1p32V_m40C.spef

# Flops that each ECO step adds, and the chains they join
SCAN_EXPECT_eco1 = --expect 'u_replay.u_issue.oldest_passed*' 3 3
SCAN_EXPECT_eco2 = $(SCAN_EXPECT_eco1) --expect 'u_regs.inactive_overflow*' 0-6 1

# Revision E1 keeps all 50 spare flops in the chains, the three that ECO 4 uses among them
SCAN_EXPECT_reve1 = --expect 'spare_*_sdfrbp_1' 0-7 50

# Revision C: its own constraints, three corners, the tighter SRAM bounds, and the port registers' mean clock
# arrival against the base's, measured in the same run.
# A DEF other than the final one (CLOCK_DEF=build/revc/pnr/results/ihp-sg13g2/tonlesap_fec/revc/4_cts.def)
# has estimated wires unless CLOCK_SPEF is given, and is then compared with the base's tree at the same stage,
# also estimated. Estimated wires put the base's port registers about 0.4 ns later than its extraction does.
CLOCK_SDC_revc = func=flow/constraints/tonlesap_fec_revc_func.sdc
CLOCK_CORNERS_revc = slow typ fast
CLOCK_BOUNDS_revc = --max-sram-skew 0.0 --sram-early-within-cap
CLOCK_REFERENCE_PARASITICS ?= build/signoff/base/parasitics
CLOCK_REFERENCE_STAGE_DEF ?= build/pnr/results/ihp-sg13g2/$(DESIGN)/base/4_cts.def
CLOCK_BALANCE_revc = --balance-corners slow typ fast --reference-design design.json \
  --reference-sdc flow/constraints/tonlesap_fec_func.sdc \
  $(if $(strip $(CLOCK_SPEF)), \
    --reference-def $(call level_def,base) \
    $(addprefix --reference-spef ,$(call level_spef,$(CLOCK_REFERENCE_PARASITICS),typ)), \
    --reference-def $(CLOCK_REFERENCE_STAGE_DEF))

# Revisions D, D1, E, E1, F, G and G1 keep revision C's speed grade, bounds and balance with revision A
REVC_LEVELS = revc revd revd1 reve reve1 revf revg revg1
$(foreach level,revd revd1 reve reve1 revf revg revg1,$(eval CLOCK_SDC_$(level) = $(CLOCK_SDC_revc)) \
  $(eval CLOCK_CORNERS_$(level) = $(CLOCK_CORNERS_revc)) $(eval CLOCK_BOUNDS_$(level) = $(CLOCK_BOUNDS_revc)) \
  $(eval CLOCK_BALANCE_$(level) = $$(CLOCK_BALANCE_revc)))

ifneq ($(LEVEL),)
OWNCHECKS_DIR    ?= build/ownchecks/$(LEVEL)
OWNCHECKS_DESIGN ?= $(call level_design,$(LEVEL))
SCAN_DEF         ?= $(call level_def,$(LEVEL))
SCAN_EXPECT      ?= $(SCAN_EXPECT_$(LEVEL))
CLOCK_DEF        ?= $(call level_def,$(LEVEL))
CLOCK_PARASITICS ?= build/signoff/$(LEVEL)/parasitics
ifneq ($(filter $(REVC_LEVELS),$(LEVEL)),)
CLOCK_SPEF       ?= $(if $(filter $(call level_def,$(LEVEL)),$(CLOCK_DEF)),$(call level_spef,$(CLOCK_PARASITICS),typ))
else
CLOCK_SPEF       ?= $(call level_spef,$(CLOCK_PARASITICS))
endif
CLOCK_CORNERS    ?= $(or $(CLOCK_CORNERS_$(LEVEL)),slow fast)
CLOCK_SDC        ?= $(CLOCK_SDC_$(LEVEL))
CLOCK_ARGS       ?= $(CLOCK_BOUNDS_$(LEVEL)) $(CLOCK_BALANCE_$(LEVEL))
endif

OWNCHECKS_DIR    ?= build/ownchecks
OWNCHECKS_DESIGN ?= design.json
SCAN_DEF         ?= build/pnr/placed.def
SCAN_NETLIST     ?= $(OWNCHECKS_DIR)/scan_netlist.v
SCAN_EXPECT      ?=
CLOCK_DEF        ?= build/pnr/placed.def
CLOCK_SPEF       ?=
CLOCK_CORNERS    ?= slow fast
CLOCK_SDC        ?=
CLOCK_ARGS       ?=

OWNCHECKS_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
# Revision G's symbol banks are the 256-row macro
ifneq ($(filter revg revg1,$(LEVEL)),)
OWNCHECKS_MACROS := $(subst RM_IHPSG13_2P_1024x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist,$(OWNCHECKS_MACROS))
endif
OWNCHECKS_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(foreach macro,$(OWNCHECKS_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
OWNCHECKS_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

ECO_LEVELS = eco1 eco2

.PHONY: scan-sim xcheck scan-out scan-out-negative clock-check floorplan-revc floorplan-revd floorplan-revd1 floorplan-revd-negative moved-cells \
        ownchecks $(ECO_LEVELS:%=equiv-%) FORCE

ownchecks: scan-sim xcheck scan-out clock-check $(if $(filter $(ECO_LEVELS),$(LEVEL)),moved-cells equiv-$(LEVEL)) \
           $(if $(filter $(REVC_LEVELS),$(LEVEL)),floorplan-$(LEVEL))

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

# The RTL's scan outputs are 0 at every clock edge of every bench run; the bench, which also runs on the stitched
# netlist, can't hold them there itself
scan-out: $(OWNCHECKS_DESIGN)
	python3 signoff/scripts/scan_out.py --design $(OWNCHECKS_DESIGN) --work $(OWNCHECKS_DIR)/scan_out

# The scan-out check fails on a copy of the RTL whose scan outputs are tied to 8'h01, in every run, while the
# bench passes each of those runs
SCAN_OUT_NEGATIVE = build/ownchecks/scan-out-negative
SCAN_OUT_RUNS = $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')

scan-out-negative:
	rm -rf $(SCAN_OUT_NEGATIVE)
	mkdir -p $(SCAN_OUT_NEGATIVE)/src
	cp -r rtl tb $(SCAN_OUT_NEGATIVE)/src/
	sed -i "s/^  assign scan_out = 8'h00;$$/  assign scan_out = 8'h01;/" $(SCAN_OUT_NEGATIVE)/src/rtl/tonlesap_fec.sv
	test "$$(diff rtl/tonlesap_fec.sv $(SCAN_OUT_NEGATIVE)/src/rtl/tonlesap_fec.sv | grep -c "^> *assign scan_out = 8'h01;")" = 1 \
	  || { echo "the copy's scan outputs were not tied to 8'h01"; exit 1; }
	if python3 signoff/scripts/scan_out.py --root $(SCAN_OUT_NEGATIVE)/src --work $(SCAN_OUT_NEGATIVE)/check \
	     > $(SCAN_OUT_NEGATIVE)/check.log 2>&1; then \
	  echo "the scan-out check passed the RTL with scan_out tied to 8'h01"; exit 1; fi
	test "$$(grep -c 'bench passed; .* [1-9][0-9]* samples other than 0' $(SCAN_OUT_NEGATIVE)/check.log)" = $(SCAN_OUT_RUNS) \
	  || { echo "the scan-out check failed, but not on scan_out in each of the $(SCAN_OUT_RUNS) bench runs"; \
	       cat $(SCAN_OUT_NEGATIVE)/check.log; exit 1; }
	@grep -m 1 '^    SCAN_OUT FAIL' $(SCAN_OUT_NEGATIVE)/check.log
	@echo "scan-out fails on scan_out tied to 8'h01 in all $(SCAN_OUT_RUNS) runs, each of which the bench passes"

clock-check: $(CLOCK_DEF)
	python3 signoff/scripts/clock_check.py --def $(CLOCK_DEF) $(addprefix --spef ,$(CLOCK_SPEF)) \
	  $(addprefix --sdc ,$(CLOCK_SDC)) --corners $(CLOCK_CORNERS) --design $(OWNCHECKS_DESIGN) \
	  --work $(OWNCHECKS_DIR)/clock $(CLOCK_ARGS)

# Floorplan, pins and scan of revision C's layout, each pin exactly as in the base's final DEF
FLOORPLAN_DEF    ?= $(call level_def,revc)
FLOORPLAN_CONFIG ?= flow/config_revc.mk
FLOORPLAN_SIZES  ?= build/revc/pnr/floorplan.mk
FLOORPLAN_PINS   ?= $(call level_def,base)

floorplan-revc: $(FLOORPLAN_DEF) $(FLOORPLAN_PINS)
	python3 flow/check_floorplan.py --def $(FLOORPLAN_DEF) --config $(FLOORPLAN_CONFIG) \
	  --sizes $(FLOORPLAN_SIZES) --pins-from $(FLOORPLAN_PINS) --lef $(OWNCHECKS_LEFS)

# Revisions D and D1 also have their spare clusters checked against the grid rule. D1 keeps every cell of D,
# so it is checked with D's settings and floorplan.
floorplan-revd floorplan-revd1: floorplan-%: $(call level_def,%) $(FLOORPLAN_PINS)
	python3 flow/check_floorplan.py --def $(call level_def,$*) --config flow/config_revd.mk \
	  --sizes build/revd/pnr/floorplan.mk --pins-from $(FLOORPLAN_PINS) --lef $(OWNCHECKS_LEFS) --spares

# The spare check fails on a copy of revision D's DEF with one spare cell moved into a macro's halo
SPARE_NEGATIVE = build/ownchecks/floorplan-revd-negative

floorplan-revd-negative: $(call level_def,revd)
	mkdir -p $(SPARE_NEGATIVE)
	python3 flow/spare_misplace.py --def $< --output $(SPARE_NEGATIVE)/misplaced.def
	if python3 flow/check_floorplan.py --def $(SPARE_NEGATIVE)/misplaced.def --config flow/config_revd.mk \
	     --sizes build/revd/pnr/floorplan.mk --pins-from $(FLOORPLAN_PINS) --lef $(OWNCHECKS_LEFS) --spares \
	     > $(SPARE_NEGATIVE)/check.log 2>&1; then echo "the floorplan check passed a spare cell in a halo"; exit 1; fi
	grep -q '^FAIL.*no spare cell in a macro or halo' $(SPARE_NEGATIVE)/check.log \
	  || { echo "the floorplan check failed, but not on the spare cell in a halo"; tail $(SPARE_NEGATIVE)/check.log; exit 1; }
	@grep '^FAIL' $(SPARE_NEGATIVE)/check.log
	@echo "floorplan-revd fails with a spare cell moved into a halo"

# Revision E in its own outline: die and utilization as outline.py derives them, revision A's macro rows, the
# capture rows and registers at the SRAM pins, revision A's pin edges, layers and order at this outline's
# coordinates, the channel's densities, scan, and the spare clusters placed by logic
REVE_FLOORPLAN_DEF ?= $(call level_def,reve)
REVE_FLOORPLAN_ARGS = --config flow/config_reve.mk --sizes build/reve/pnr/floorplan.mk \
  --pins-from $(FLOORPLAN_PINS) --lef $(OWNCHECKS_LEFS)

.PHONY: floorplan-reve floorplan-reve-negative

floorplan-reve: $(REVE_FLOORPLAN_DEF) $(FLOORPLAN_PINS)
	python3 flow/check_floorplan_reve.py --def $(REVE_FLOORPLAN_DEF) $(REVE_FLOORPLAN_ARGS)

# The check fails on a copy of the DEF with a capture register of u_rng moved 16 rows (60.48 um) north of its
# row and a spare cell moved into u_rng's halo
REVE_NEGATIVE = build/ownchecks/floorplan-reve-negative

floorplan-reve-negative: $(REVE_FLOORPLAN_DEF) $(FLOORPLAN_PINS)
	mkdir -p $(REVE_NEGATIVE)
	python3 flow/spare_misplace.py --def $(REVE_FLOORPLAN_DEF) --output $(REVE_NEGATIVE)/misplaced.def \
	  --register 'u_rng.rdata[0]$$_DFF_P_' --register-rows 16
	if python3 flow/check_floorplan_reve.py --def $(REVE_NEGATIVE)/misplaced.def $(REVE_FLOORPLAN_ARGS) \
	     > $(REVE_NEGATIVE)/check.log 2>&1; then echo "the floorplan check of revision E passed a misplaced register and spare cell"; exit 1; fi
	grep -q '^FAIL  u_rng: .* capture registers, ' $(REVE_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision E failed, but not on the capture register far from u_rng"; tail $(REVE_NEGATIVE)/check.log; exit 1; }
	grep -q '^FAIL.*no spare cell in a macro or halo' $(REVE_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision E failed, but not on the spare cell in a halo"; tail $(REVE_NEGATIVE)/check.log; exit 1; }
	@grep '^FAIL' $(REVE_NEGATIVE)/check.log
	@echo "floorplan-reve fails with a capture register moved away from u_rng and a spare cell moved into its halo"

# Revision F in revision E's slot: die, rows, macro places, pins and supply grid exactly as revision E's final
# DEF, its starting utilization in that outline, and revision E's checks of capture registers, channel
# densities, scan and spares, the spares' regions against the areas at global placement where the flow places
# them
REVF_FLOORPLAN_DEF ?= $(call level_def,revf)
REVF_FLOORPLAN_ARGS = --reference $(call level_def,reve) --config flow/config_revf.mk \
  --sizes build/revf/pnr/floorplan.mk --pins-from $(FLOORPLAN_PINS) --lef $(OWNCHECKS_LEFS) \
  --spare-points build/revf/pnr/results/ihp-sg13g2/$(DESIGN)/revf/spare_points.txt

.PHONY: floorplan-revf floorplan-revf-negative

floorplan-revf: $(REVF_FLOORPLAN_DEF) $(call level_def,reve) $(FLOORPLAN_PINS)
	python3 flow/check_floorplan_revf.py --def $(REVF_FLOORPLAN_DEF) $(REVF_FLOORPLAN_ARGS)

# The check fails on a copy of the DEF with u_rng moved one site east and one pin moved one site along its edge
REVF_NEGATIVE = build/ownchecks/floorplan-revf-negative

floorplan-revf-negative: $(REVF_FLOORPLAN_DEF) $(call level_def,reve) $(FLOORPLAN_PINS)
	mkdir -p $(REVF_NEGATIVE)
	python3 flow/slot_misplace.py --def $(REVF_FLOORPLAN_DEF) --output $(REVF_NEGATIVE)/moved.def \
	  --macro u_rng.u_macro --pin 'm_axis_tdata[0]' --dx 0.48
	if python3 flow/check_floorplan_revf.py --def $(REVF_NEGATIVE)/moved.def $(REVF_FLOORPLAN_ARGS) \
	     > $(REVF_NEGATIVE)/check.log 2>&1; then echo "the floorplan check of revision F passed a moved macro and pin"; exit 1; fi
	grep -q '^FAIL  9 macros at revision E.s places and orientations, moved .*u_rng' $(REVF_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision F failed, but not on the moved macro"; tail $(REVF_NEGATIVE)/check.log; exit 1; }
	grep -q '^FAIL  174 pins with revision E.s .*1 differ' $(REVF_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision F failed, but not on the moved pin"; tail $(REVF_NEGATIVE)/check.log; exit 1; }
	@grep '^FAIL' $(REVF_NEGATIVE)/check.log
	@echo "floorplan-revf fails with u_rng moved one site east and one pin moved along its edge"

# Revision G in its own outline: die, core and utilization as floorplan.mk gives them, every macro at the place
# and orientation of its arrangement, revision A's pin edges, layers and order at the places that the pin script
# spreads them to, capture registers, the issue window's density, scan, and the spare clusters fixed at the
# places and in the regions that the placement by logic planned. A layout in another folder is checked with
#   make floorplan-revg REVG_PNR_DIR=build/revg-spares/pnr REVG_FLOORPLAN_DEF=build/revg-spares/pnr/placed.def
REVG_PNR_DIR ?= build/revg/pnr
REVG_FLOORPLAN_DEF ?= $(call level_def,revg)
REVG_RESULTS = $(REVG_PNR_DIR)/results/ihp-sg13g2/$(DESIGN)/revg
REVG_LEFS = $(subst RM_IHPSG13_2P_1024x32_c2_bm_bist,RM_IHPSG13_2P_256x32_c2_bm_bist,$(OWNCHECKS_LEFS))
REVG_FLOORPLAN_ARGS = --config flow/config_revg.mk --sizes $(REVG_PNR_DIR)/floorplan.mk \
  --pins-from $(FLOORPLAN_PINS) --lef $(REVG_LEFS) --spare-points $(REVG_RESULTS)/spare_points.txt \
  --floorplan-def $(REVG_RESULTS)/2_floorplan.def

.PHONY: floorplan-revg floorplan-revg-negative

floorplan-revg: $(REVG_FLOORPLAN_DEF) $(REVG_RESULTS)/spare_points.txt $(REVG_RESULTS)/2_floorplan.def \
  $(FLOORPLAN_PINS)
	python3 flow/check_floorplan_revg.py --def $(REVG_FLOORPLAN_DEF) $(REVG_FLOORPLAN_ARGS)

# The check fails on a copy of the DEF with u_rng moved one site east and one south pin moved one site along
# the edge, and on another with the cluster spare_0 moved one site east, as a legalizer would have moved it
REVG_NEGATIVE = build/ownchecks/floorplan-revg-negative

floorplan-revg-negative: $(REVG_FLOORPLAN_DEF) $(REVG_RESULTS)/spare_points.txt $(REVG_RESULTS)/2_floorplan.def \
  $(FLOORPLAN_PINS)
	mkdir -p $(REVG_NEGATIVE)
	python3 flow/slot_misplace.py --def $(REVG_FLOORPLAN_DEF) --output $(REVG_NEGATIVE)/moved.def \
	  --macro u_rng.u_macro --pin 'apb_pwdata[0]' --dx 0.48
	if python3 flow/check_floorplan_revg.py --def $(REVG_NEGATIVE)/moved.def $(REVG_FLOORPLAN_ARGS) \
	     > $(REVG_NEGATIVE)/check.log 2>&1; then echo "the floorplan check of revision G passed a moved macro and pin"; exit 1; fi
	grep -q '^FAIL  u_rng at .*, planned ' $(REVG_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision G failed, but not on the moved macro"; tail $(REVG_NEGATIVE)/check.log; exit 1; }
	grep -q '^FAIL  signal pins at their planned places along the edges (1 off)' $(REVG_NEGATIVE)/check.log \
	  || { echo "the floorplan check of revision G failed, but not on the moved pin"; tail $(REVG_NEGATIVE)/check.log; exit 1; }
	@grep '^FAIL' $(REVG_NEGATIVE)/check.log
	python3 flow/def_shift.py --def $(REVG_FLOORPLAN_DEF) --output $(REVG_NEGATIVE)/spare.def \
	  --components 'spare_0_*' --dx 0.48
	if python3 flow/check_floorplan_revg.py --def $(REVG_NEGATIVE)/spare.def $(REVG_FLOORPLAN_ARGS) \
	     > $(REVG_NEGATIVE)/spare.log 2>&1; then echo "the floorplan check of revision G passed a moved spare cluster"; exit 1; fi
	grep -q '^FAIL  .* every line at its planned site .* moved, first spare_0 ' $(REVG_NEGATIVE)/spare.log \
	  || { echo "the floorplan check of revision G failed, but not on the moved spare cluster"; tail $(REVG_NEGATIVE)/spare.log; exit 1; }
	@grep '^FAIL' $(REVG_NEGATIVE)/spare.log
	@echo "floorplan-revg fails with u_rng moved one site east and one pin moved along its edge, and with a spare cluster moved one site"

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

# Revision D1 against revision D, layer by layer: only Metal1 to Metal4 and Via1 to Via3 may differ, and every
# placed cell stays as it was
REVD1_MASKS = build/ownchecks/revd1/masks.txt

.PHONY: revd1-masks

revd1-masks: build/revd/final/$(DESIGN).gds build/revd1/final/$(DESIGN).gds flow/eco/gds_layers.py
	mkdir -p $(dir $(REVD1_MASKS))
	python3 flow/eco/gds_layers.py --before build/revd/final/$(DESIGN).gds \
	  --after build/revd1/final/$(DESIGN).gds --names $(PLATFORM_DIR)/sg13g2.map --output $(REVD1_MASKS) \
	  --allowed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

# Revision E1 against revision E, the same way; the negative run compares revision E1 with revision D1, whose
# cells and held masks differ, and passes only if the check fails
REVE1_MASKS = build/ownchecks/reve1/masks.txt

.PHONY: reve1-masks reve1-masks-negative

reve1-masks: build/reve/final/$(DESIGN).gds build/reve1/final/$(DESIGN).gds flow/eco/gds_layers.py
	mkdir -p $(dir $(REVE1_MASKS))
	python3 flow/eco/gds_layers.py --before build/reve/final/$(DESIGN).gds \
	  --after build/reve1/final/$(DESIGN).gds --names $(PLATFORM_DIR)/sg13g2.map --output $(REVE1_MASKS) \
	  --allowed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3

reve1-masks-negative: build/revd1/final/$(DESIGN).gds build/reve1/final/$(DESIGN).gds flow/eco/gds_layers.py
	mkdir -p build/ownchecks/reve1
	if python3 flow/eco/gds_layers.py --before build/revd1/final/$(DESIGN).gds \
	     --after build/reve1/final/$(DESIGN).gds --names $(PLATFORM_DIR)/sg13g2.map \
	     --output build/ownchecks/reve1/masks-negative.txt --allowed Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3 \
	     > build/ownchecks/reve1/masks-negative.log 2>&1; then \
	  echo "the mask check passed revision E1 against revision D1"; exit 1; fi
	tail -2 build/ownchecks/reve1/masks-negative.txt
	@echo "the mask check fails on revision E1 against revision D1, as it must"
