# Continuous integration: what every landing must pass
#   make ci    sign-off lock, design, bench, mutants and coverage; model over every K; flow through placement and its checks;
#              equivalence of the placed netlist; early sign-off on the placed design
#   make signoff    the layout to GDS, the whole sign-off run and the project's own checks (outside CI)

CI_DIR = build/ci
PLACED_NETLIST = $(PNR_DIR)/placed.v

.PHONY: ci ci-signoff ci-model ci-placed equiv-placed

ci: ci-signoff ci-model ci-placed equiv-placed early

# The sign-off command's function checks on the sources, mutants included
ci-signoff:
	signoff run signoff/tonlesap_fec.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

# Op count, inactive columns, memory map, zero rule, replay against the direct encoder and the replay cycles
ci-model:
	cd model && python3 check_all_k.py --replay

# Macros, supplies, constraints and endpoints of the placed design, then the floorplan and scan targets
ci-placed: $(RESULTS)/3_place.odb
	python3 flow/ci/placed_checks.py --def $(PNR_DIR)/placed.def --log-dir $(CI_DIR)
	$(MAKE) --no-print-directory check

$(PLACED_NETLIST): $(RESULTS)/3_place.odb
	ODB_FILE=$< NETLIST_FILE=$@ $(PNR_EXE) -no_init -exit flow/write_netlist.tcl

equiv-placed: $(PLACED_NETLIST)
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(PLACED_NETLIST) EQUIV_NAME=placed

# Whole sign-off from the sources: the layout, the sign-off command, then the project's own checks on the final
# layout with the command's extracted parasitics. Every part runs; the target fails if any part failed.
SIGNOFF_DIR = build/signoff/full
FINAL_DEF = build/$(VARIANT)/final/tonlesap_fec.def

.PHONY: signoff
signoff: $(FINAL_DIR)/$(DESIGN).gds
	status=0; \
	signoff run signoff/tonlesap_fec.toml --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_DEF=$(FINAL_DEF) OWNCHECKS_DIR=build/ownchecks/final || status=1; \
	$(MAKE) --no-print-directory xcheck OWNCHECKS_DIR=build/ownchecks/rtl || status=1; \
	$(MAKE) --no-print-directory clock-check CLOCK_DEF=$(FINAL_DEF) OWNCHECKS_DIR=build/ownchecks/final \
	  CLOCK_SPEF="slow=$(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef fast=$(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef" \
	  || status=1; \
	$(MAKE) --no-print-directory check || status=1; \
	exit $$status
