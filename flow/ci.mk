# Continuous integration: what every landing must pass
#   make ci    sign-off lock, design, bench, mutants and coverage, revision B's, C's, D's, D1's, E's, E1's, F's, G's, A1's
#              and G1's design and bench; the bench's failure on revision E1's wrong drop-cause copies and on revision A's RTL
#              before ECO 5; the reset-crossing check's failure on revision A's synthesis; the reach check's failure on its small
#              case; the refusal of a second sign-off run into a folder in use; the placement of the set-and-clear test;
#              the stream proofs behind the wait bound; model over every K; flow through placement and its checks;
#              equivalence of the placed netlist; early sign-off on the placed design; the RTL's scan outputs at 0
#              through every bench run, and that check's failure on the RTL with them tied to 8'h01
#   make signoff    base, eco1, eco2, revc, revd, revd1, reve, reve1, revf, revg, reva1 and revg1 to GDS, their whole
#                   sign-off runs and the project's own checks (outside CI)

CI_DIR = build/ci
PLACED_NETLIST = $(PNR_DIR)/placed.v

# Every sign-off run that make starts goes through this guard. Two runs in one output folder mix their logs and
# reports, so a run whose folder is locked by another stops at once.
SIGNOFF_RUN = flow/ci/signoff_run.sh

.PHONY: ci ci-signoff ci-eco ci-revc ci-revd ci-revd1 ci-reve ci-reve1 ci-revf ci-revg ci-reva1 ci-revg1 \
        ci-eco5 ci-reset-crossing signoff-folder-negative ci-model ci-placed equiv-placed ci-scan-out

ci: ci-signoff ci-eco ci-revc ci-revd ci-revd1 ci-reve ci-reve1 ci-revf ci-revg ci-reva1 ci-revg1 eco4-negative ci-eco5 \
    eco-reach-negative signoff-folder-negative placement-reach stream-proofs ci-model ci-placed equiv-placed early \
    ci-reset-crossing ci-scan-out

# The sign-off command's function checks on the sources, mutants included
ci-signoff:
	$(SIGNOFF_RUN) signoff/tonlesap_fec.toml --only lock,design,bench,mutants,coverage --out $(CI_DIR)/signoff

# Revision B's design and bench checks on its patched copy, beside the base's
ci-eco: build/eco2/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_eco2.toml --only lock,design,bench --out $(CI_DIR)/eco2

# Revision C's lock, design and bench checks on its patched copy
ci-revc: build/revc/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_revc.toml --only lock,design,bench --out $(CI_DIR)/revc

# Lock, design and bench checks of revisions D, D1, E, E1, F, G, A1 and G1 on their patched copies
ci-revd ci-revd1 ci-reve ci-reve1 ci-revf ci-revg ci-reva1 ci-revg1: ci-%: build/%/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_$*.toml --only lock,design,bench --out $(CI_DIR)/$*

# A run into a folder whose lock another run holds must stop before it empties the folder, and the next run in
# that folder must start once the lock is free
SIGNOFF_FOLDER_NEGATIVE = $(CI_DIR)/signoff-folder-negative

signoff-folder-negative:
	rm -rf $(SIGNOFF_FOLDER_NEGATIVE) $(SIGNOFF_FOLDER_NEGATIVE).lock
	mkdir -p $(SIGNOFF_FOLDER_NEGATIVE)
	touch $(SIGNOFF_FOLDER_NEGATIVE)/earlier-run
	if flock $(SIGNOFF_FOLDER_NEGATIVE).lock $(SIGNOFF_RUN) signoff/tonlesap_fec.toml --only lock \
	     --out $(SIGNOFF_FOLDER_NEGATIVE) > $(SIGNOFF_FOLDER_NEGATIVE)-second.log 2>&1; then \
	  echo "a second run started in a folder that another run holds"; exit 1; fi
	grep -q 'is in use by another sign-off run' $(SIGNOFF_FOLDER_NEGATIVE)-second.log \
	  || { echo "the second run failed, but not on the held folder"; cat $(SIGNOFF_FOLDER_NEGATIVE)-second.log; exit 1; }
	test -e $(SIGNOFF_FOLDER_NEGATIVE)/earlier-run || { echo "the refused run emptied the folder"; exit 1; }
	@cat $(SIGNOFF_FOLDER_NEGATIVE)-second.log
	rm $(SIGNOFF_FOLDER_NEGATIVE)/earlier-run
	$(SIGNOFF_RUN) signoff/tonlesap_fec.toml --only lock --out $(SIGNOFF_FOLDER_NEGATIVE) \
	  > $(SIGNOFF_FOLDER_NEGATIVE)-free.log 2>&1 || { tail -5 $(SIGNOFF_FOLDER_NEGATIVE)-free.log; exit 1; }
	@echo "a second sign-off run into a held folder stops at once; the folder is free again after the first"

# The held-egress test fails on revision A's RTL before ECO 5 (make signoff runs revision G's too)
ci-eco5:
	$(MAKE) --no-print-directory eco5-negative ECO5_NEGATIVE_LEVELS=reva1

# The reset-crossing check fails on revision A's synthesis, which the flow below builds
ci-reset-crossing: ci-placed
	$(MAKE) --no-print-directory reset-crossing-negative RESET_NEGATIVE_LEVELS=reva

# The base RTL's scan outputs through every bench run, and the check's failure on them tied high
ci-scan-out:
	$(MAKE) --no-print-directory scan-out OWNCHECKS_DIR=$(CI_DIR)/ownchecks
	$(MAKE) --no-print-directory scan-out-negative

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

# Whole sign-off from the sources: the base layout, each ECO step's layout on the level before it and the
# synthesis of its patched RTL, revision C's and revision D's synthesis and layout, revision D1's metal-only step
# on revision D and the synthesis of its RTL, revision E's synthesis and layout, then the seven sign-off runs, three
# at a time, and last the project's own checks on every level with that level's extracted parasitics. Every part
# runs; the target fails if any part failed. SIGNOFF_ARGS passes options such as --release to every run.
# A run with its design-rule decks peaks near 12 GB (the runner near 7 GB and the decks' processes the rest), so
# four at once ran out of the machine's 47 GB and two were killed.
SIGNOFF_DIR = build/signoff
SIGNOFF_JOBS = 3
SIGNOFF_ARGS =
SIGNOFF_LEVELS = base eco1 eco2 revc revd revd1 reve reve1 revf revg reva1 revg1
SIGNOFF_PARTS = eco1 eco1-synth eco2 eco2-synth revc revd revd1 revd1-synth reve reve1 reve1-synth revf revg reva1 revg1 \
                signoff-runs
signoff_config_base = signoff/tonlesap_fec.toml
signoff_config_eco1 = signoff/tonlesap_fec_eco1.toml
signoff_config_eco2 = signoff/tonlesap_fec_eco2.toml
signoff_config_revc = signoff/tonlesap_fec_revc.toml
signoff_config_revd = signoff/tonlesap_fec_revd.toml
signoff_config_revd1 = signoff/tonlesap_fec_revd1.toml
signoff_config_reve = signoff/tonlesap_fec_reve.toml
signoff_config_reve1 = signoff/tonlesap_fec_reve1.toml
signoff_config_revf = signoff/tonlesap_fec_revf.toml
signoff_config_revg = signoff/tonlesap_fec_revg.toml
signoff_config_reva1 = signoff/tonlesap_fec_reva1.toml
signoff_config_revg1 = signoff/tonlesap_fec_revg1.toml
signoff_checks = scan-sim xcheck scan-out clock-check $(if $(filter base,$(1)),check scan-out-negative) \
                 $(if $(filter revc revd revd1 reve,$(1)),floorplan-$(1)) \
                 $(if $(filter eco1 eco2,$(1)),moved-cells equiv-$(1)) $(if $(filter revd reve,$(1)),floorplan-$(1)-negative) \
                 $(if $(filter revd1,$(1)),revd1-masks) \
                 $(if $(filter reve1,$(1)),reve1-masks reve1-masks-negative eco-lengths eco-lengths-negative \
                   eco-reach eco-reach-negative reve1-proofs) \
                 $(if $(filter revf,$(1)),floorplan-revf floorplan-revf-negative revf-gate-check revf-gate-check-negative \
                   revf-equiv revf-equiv-negative revf-gate-activity revf-proofs) \
                 $(if $(filter revg,$(1)),floorplan-revg floorplan-revg-negative outline-revg-negative \
                   revg-row-proof revg-row-proof-negative revg-wrapper-check revg-wrapper-check-negative \
                   revg-patch-files revg-patch-files-negative revg-gate-check revg-gate-check-negative revg-gate-activity \
                   revg-proofs) \
                 $(if $(filter reva1 revg1,$(1)),reset-crossing eco5-reset-paths) $(if $(filter reva1,$(1)),reset-crossing-negative eco5-negative)

.PHONY: signoff signoff-runs $(SIGNOFF_LEVELS:%=signoff-%) $(SIGNOFF_LEVELS:%=ownchecks-%)

signoff: $(FINAL_DIR)/$(DESIGN).gds
	@failed=""; \
	for part in $(SIGNOFF_PARTS) $(SIGNOFF_LEVELS:%=ownchecks-%); do \
	  echo "== $$part"; \
	  $(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff failed:$$failed"; exit 1; fi; \
	echo "signoff: every part passed"

# The runs side by side, each with its own log; the verdict lines are printed at the end
signoff-runs:
	mkdir -p $(SIGNOFF_DIR)
	status=0; \
	$(MAKE) --no-print-directory -k -j$(SIGNOFF_JOBS) $(SIGNOFF_LEVELS:%=signoff-%) || status=1; \
	for level in $(SIGNOFF_LEVELS); do tail -1 $(SIGNOFF_DIR)/$$level.log; done; \
	exit $$status

$(SIGNOFF_LEVELS:%=signoff-%): signoff-%:
	$(SIGNOFF_RUN) $(signoff_config_$*) $(SIGNOFF_ARGS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1

# Own checks of one level, each run even when another failed
$(SIGNOFF_LEVELS:%=ownchecks-%): ownchecks-%:
	@failed=""; \
	for check in $(call signoff_checks,$*); do \
	  echo "== $* $$check"; \
	  $(MAKE) --no-print-directory $$check LEVEL=$* CLOCK_PARASITICS=$(SIGNOFF_DIR)/$*/parasitics \
	    || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks of $* failed:$$failed"; exit 1; fi
