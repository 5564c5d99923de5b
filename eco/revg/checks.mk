# Revision G's function checks (the specification, Derivative with smaller symbol banks, revision G)
#   make revg-row-proof                 no enabled bank port of revision F or G addresses a row above 255, pdr
#   make revg-row-proof-negative        a copy whose ingress row can reach row 256 must give a counterexample
#   make revg-wrapper-check             revision F's bank wrapper on the 1024x32 macro beside revision G's on the
#                                       256x32 macro, random traffic on rows 0 to 255, read data compared
#   make revg-wrapper-check-negative    a G wrapper without row bit 7 must mismatch, and a row above 255 must
#                                       fail the wrapper's assertion
#   make revg-patch-files               eco/revg.patch and build/revg/src touch only the wrapper and the ID lines
#   make revg-patch-files-negative      a patch that also edits fec_lanes.sv must fail it
#   make revg-gate-check                revision F's gate check on revision G's copy against revision E1
#   make revg-gate-check-negative       the same with the a-port capture term of the bank wrapper dropped
#   make revg-gate-activity             revision F's gate-activity mutants on revision G's copy
#   make revg-proofs                    revision F's mutant proofs on revision G's copy
# Everything is written under build/revg-checks.

REVG_CHECKS_MK := $(lastword $(MAKEFILE_LIST))
REVG_CHECKS = build/revg-checks
REVG_SRC ?= build/revg/src
REVG_REVF_SRC ?= build/revf/src
REVG_PROOF_CHECK = python3 tb/proofs/check.py
REVG_YOSYS = yosys -q -w 'like .anyseq'
REVG_KIT = $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
REVG_FILES = $(notdir $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
               $(REVG_REVF_SRC)/design.json))

.PHONY: revg-checks revg-row-proof revg-row-proof-negative revg-wrapper-check revg-wrapper-check-negative \
        revg-patch-files revg-patch-files-negative revg-gate-check revg-gate-check-negative revg-gate-run \
        revg-gate-activity revg-proofs

revg-checks: revg-patch-files revg-patch-files-negative revg-row-proof revg-row-proof-negative revg-wrapper-check \
             revg-wrapper-check-negative revg-gate-check revg-gate-check-negative revg-gate-activity revg-proofs

# Row claim
# u_replay and its units drive every bank pin, so the proof keeps them, the reset synchronizers, the clock gates,
# the bank wrappers and the top's wiring, and takes every other unit as a black box whose outputs are free. Each
# clock net ticks at will (free_clocks.py), registers without a reset start anywhere, and both resets are held
# at the first edge. scan_en is tied low.
REVG_ROW = $(REVG_CHECKS)/row-proof
REVG_ROW_KEPT = fec_reset_sync.sv fec_sync2.sv fec_clock_gate.sv fec_sram_2p_1024x32.sv fec_sched_fetch.sv \
                fec_issue.sv fec_lanes.sv fec_replay.sv tonlesap_fec.sv
REVG_ROW_FREE = $(filter-out $(REVG_ROW_KEPT),$(REVG_FILES))
REVG_ROW_AIG = delete t:* t:\$$* %d; setundef -undriven -expose; dffunmap -ce-only; async2sync; \
               opt -fast -nosdff -nodffe; setundef -anyseq; dffunmap; techmap; opt -fast -nosdff -nodffe; dffunmap; \
               aigmap; opt_clean

# The claim's model of the sources in $(1), into $(2), with slang options $(3)
define revg_row_model
	mkdir -p $(2)
	python3 eco/revg/stub_units.py $(2)/free_units.sv $(REVG_ROW_FREE:%=$(1)/%) > $(2)/free_units.log
	$(REVG_YOSYS) -l $(2)/front.log -p "read_verilog -sv -lib tb/proofs/macros.sv eco/revg/bank_macro.sv; \
	  read_slang $(3) --ignore-assertions --ignore-timing --top row_claim tb/proofs/icg.sv $(2)/free_units.sv \
	  $(REVG_ROW_KEPT:%=$(1)/%) eco/revg/row_claim.sv; proc; flatten; memory_map; opt_clean; write_json $(2)/front.json"
	python3 eco/revg/free_clocks.py $(2)/front.json $(2)/claim.json
	$(REVG_YOSYS) -l $(2)/aig.log -p "read_json $(2)/claim.json; $(REVG_ROW_AIG); write_aiger -zinit $(2)/claim.aig"
endef

# pdr's "Property proved" holds in every reachable state, without a bound. The claim is proved on revision F's
# sources and again on revision G's, whose callers are the same text. The third model asks for a cycle with port A
# of u_bank0 enabled, to show that the model reaches bank accesses at all.
revg-row-proof: $(REVG_SRC)/design.json
	test -f $(REVG_REVF_SRC)/design.json
	rm -rf $(REVG_ROW)
	$(call revg_row_model,$(REVG_REVF_SRC)/rtl,$(REVG_ROW)/claim,)
	$(call revg_row_model,$(REVG_SRC)/rtl,$(REVG_ROW)/claim_revg,)
	$(call revg_row_model,$(REVG_REVF_SRC)/rtl,$(REVG_ROW)/reach,-D NEGATIVE)
	$(REVG_PROOF_CHECK) holds $(REVG_ROW)/claim/pdr.log "row_claim: no enabled bank port above row 255, pdr" -- \
	  yosys-abc -c "read_aiger $(REVG_ROW)/claim/claim.aig; print_stats; pdr"
	$(REVG_PROOF_CHECK) holds $(REVG_ROW)/claim_revg/pdr.log \
	  "row_claim on revision G: no enabled bank port above row 255, pdr" -- \
	  yosys-abc -c "read_aiger $(REVG_ROW)/claim_revg/claim.aig; print_stats; pdr"
	$(REVG_PROOF_CHECK) fails $(REVG_ROW)/reach/pdr.log "row_claim: no bank port ever enabled" -- \
	  yosys-abc -c "read_aiger $(REVG_ROW)/reach/claim.aig; pdr"
	@grep -h 'i/o =' $(REVG_ROW)/claim/pdr.log | sed 's/\x1b\[[0-9;]*m//g'

# Bit 8 of the ingress row loads bit 0 of the symbol, so every odd symbol is written to row 256 or above
REVG_ROW_NEGATIVE = $(REVG_CHECKS)/row-proof-negative

revg-row-proof-negative:
	test -f $(REVG_REVF_SRC)/design.json
	rm -rf $(REVG_ROW_NEGATIVE) && mkdir -p $(REVG_ROW_NEGATIVE)
	cp -r $(REVG_REVF_SRC)/rtl $(REVG_ROW_NEGATIVE)/rtl
	python3 tb/revc/mutate.py $(REVG_ROW_NEGATIVE)/rtl/fec_replay.sv \
	  "ing_row_ahead <= {2'b00, fill_ptr, ing_wr_sym[8:2]};" \
	  "ing_row_ahead <= {1'b0, ing_wr_sym[0], fill_ptr, ing_wr_sym[8:2]};"
	$(call revg_row_model,$(REVG_ROW_NEGATIVE)/rtl,$(REVG_ROW_NEGATIVE)/claim,)
	$(REVG_PROOF_CHECK) fails $(REVG_ROW_NEGATIVE)/claim/pdr.log \
	  "row_claim on the mutant: no enabled bank port above row 255" -- \
	  yosys-abc -c "read_aiger $(REVG_ROW_NEGATIVE)/claim/claim.aig; pdr"

# Patch and copy
REVG_PATCH ?= eco/revg.patch
REVG_PATCH_NEGATIVE = $(REVG_CHECKS)/patch-files-negative

revg-patch-files: $(REVG_SRC)/design.json
	rm -rf $(REVG_CHECKS)/patch-files && mkdir -p $(REVG_CHECKS)/patch-files
	python3 eco/revg/patch_files.py --patch $(REVG_PATCH) --revf $(REVG_REVF_SRC) --revg $(REVG_SRC) \
	  --work $(REVG_CHECKS)/patch-files

# The negative patch adds a hunk that edits one line of fec_lanes.sv, and its copy is that patch applied
revg-patch-files-negative: $(REVG_SRC)/design.json
	rm -rf $(REVG_PATCH_NEGATIVE) && mkdir -p $(REVG_PATCH_NEGATIVE)/lanes $(REVG_PATCH_NEGATIVE)/src
	cp $(REVG_REVF_SRC)/rtl/fec_lanes.sv $(REVG_PATCH_NEGATIVE)/lanes/fec_lanes.sv
	python3 tb/revc/mutate.py $(REVG_PATCH_NEGATIVE)/lanes/fec_lanes.sv \
	  "assign lanes_empty = !(|ra_valid) && !(|ex_valid) && !(|wb_valid);" \
	  "assign lanes_empty = !(|ra_valid) && !(|ex_valid);"
	cp $(REVG_PATCH) $(REVG_PATCH_NEGATIVE)/revg.patch
	diff -u --label a/rtl/fec_lanes.sv --label b/rtl/fec_lanes.sv $(REVG_REVF_SRC)/rtl/fec_lanes.sv \
	  $(REVG_PATCH_NEGATIVE)/lanes/fec_lanes.sv >> $(REVG_PATCH_NEGATIVE)/revg.patch; test $$? = 1
	cp -r $(REVG_REVF_SRC)/rtl $(REVG_REVF_SRC)/tb $(REVG_PATCH_NEGATIVE)/src/
	patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(REVG_PATCH_NEGATIVE)/src \
	  -i $(CURDIR)/$(REVG_PATCH_NEGATIVE)/revg.patch > $(REVG_PATCH_NEGATIVE)/patch.log
	sed "s|$(REVG_SRC)/|$(REVG_PATCH_NEGATIVE)/src/|g" $(REVG_SRC)/design.json > $(REVG_PATCH_NEGATIVE)/src/design.json
	if python3 eco/revg/patch_files.py --patch $(REVG_PATCH_NEGATIVE)/revg.patch --revf $(REVG_REVF_SRC) \
	     --revg $(REVG_PATCH_NEGATIVE)/src --work $(REVG_PATCH_NEGATIVE)/check > $(REVG_PATCH_NEGATIVE)/check.log 2>&1; \
	then cat $(REVG_PATCH_NEGATIVE)/check.log; echo "revg-patch-files passed on a patch that edits fec_lanes.sv"; \
	  exit 1; fi
	grep 'revg.patch: changes rtl/fec_lanes.sv' $(REVG_PATCH_NEGATIVE)/check.log
	grep 'src/rtl/fec_lanes.sv differs from revision F' $(REVG_PATCH_NEGATIVE)/check.log
	@echo "revg-patch-files-negative: the patch and its copy fail the check"

# Revision F's gate check on revision G's copy
# The reference (revision E1) has the 1024x32 bank macro and revision G the 256x32, so the simulator gets both
# models, and gate_table.py gets the 256x32 black box through eco/revg/gate_table.py.
REVG_GATES_SRC ?= $(REVG_SRC)
REVG_GATES_OUT ?= $(REVG_CHECKS)/gate-check
REVG_GATES_ONLY ?=
REVG_GATES_MACROS = $(sort $(REVF_GATES_MACROS) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVG_SRC)/design.json"))["macros"]))'))
REVG_GATES_MODELS = $(REVG_GATES_MACROS:%=$(REVF_GATES_PDK)/sg13g2_sram/verilog/%.v) \
  $(filter-out $(REVF_GATES_MACROS:%=$(REVF_GATES_PDK)/sg13g2_sram/verilog/%.v),$(REVF_GATES_MODELS))
REVG_CHECKS_MAKE = $(MAKE) --no-print-directory -f $(REVG_CHECKS_MK) -f eco/revf/gates.mk

revg-gate-check: $(REVG_SRC)/design.json $(REVF_GATES_REFERENCE)/design.json
	$(REVG_CHECKS_MAKE) revg-gate-run REVG_GATES_SRC=$(REVG_GATES_SRC) REVG_GATES_OUT=$(REVG_GATES_OUT)

# The bench's plusargs come from revision G's design.json, also for a mutant copy
revg-gate-run:
	test -f $(REVG_GATES_SRC)/rtl/tonlesap_fec.sv
	rm -rf $(REVG_GATES_OUT)
	mkdir -p $(REVG_GATES_OUT)/src $(REVG_GATES_OUT)/harness
	cp -r $(REVG_GATES_SRC)/rtl $(REVG_GATES_SRC)/tb $(REVG_GATES_OUT)/src/
	python3 eco/revg/gate_table.py --library $(REVG_GATES_OUT)/library --root $(REVG_GATES_OUT)/src \
	  --reference $(REVF_GATES_REFERENCE) --out $(REVG_GATES_OUT)/table > $(REVG_GATES_OUT)/table.log 2>&1 \
	  || { cat $(REVG_GATES_OUT)/table.log; exit 1; }
	python3 eco/revf/gates/make_checker.py $(REVG_GATES_OUT)/table/gate_table.json \
	  --out $(REVG_GATES_OUT)/harness/revf_gate_checker.sv
	python3 eco/revf/gates/rename_modules.py --root $(REVF_GATES_REFERENCE) --suffix _e1 \
	  --out $(REVG_GATES_OUT)/harness/reve1 $(if $(REVF_GATES_OPEN_IN_RESET),--open-in-reset)
	$(REVF_GATES_VERILATOR) --Mdir $(REVG_GATES_OUT)/harness/obj --prefix Vharness --top-module revf_gate_harness \
	  -o harness -I$(REVG_GATES_OUT)/src/tb -I$(REVG_GATES_OUT)/src/rtl -I$(CURDIR) $(REVG_GATES_MODELS) \
	  $$(cat $(REVG_GATES_OUT)/table/revf_files.txt) $(REVG_GATES_OUT)/src/tb/tonlesap_fec_tb.sv \
	  $$(cat $(REVG_GATES_OUT)/harness/reve1/files.txt) $(REVG_GATES_OUT)/harness/revf_gate_checker.sv \
	  eco/revf/gates/harness.sv > $(REVG_GATES_OUT)/harness/verilate.log 2>&1 \
	  || { grep -v SPECIFYIGN $(REVG_GATES_OUT)/harness/verilate.log | tail -20; exit 1; }
	$(MAKE) -s -C $(REVG_GATES_OUT)/harness/obj -f Vharness.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(REVG_GATES_OUT)/harness/build.log 2>&1 || { tail -20 $(REVG_GATES_OUT)/harness/build.log; exit 1; }
	python3 eco/revf/gates/run_bench.py --binary $(REVG_GATES_OUT)/harness/obj/harness \
	  --design $(REVG_SRC)/design.json --table $(REVG_GATES_OUT)/table/gate_table.json --out $(REVG_GATES_OUT)/runs \
	  $(if $(REVG_GATES_ONLY),--only '$(REVG_GATES_ONLY)')

# The a-port capture gate of the wrapper that revision G changes, without its read term
REVG_GATES_NEGATIVE = $(REVG_CHECKS)/gate-check-negative

revg-gate-check-negative: $(REVG_SRC)/design.json $(REVF_GATES_REFERENCE)/design.json
	rm -rf $(REVG_GATES_NEGATIVE) && mkdir -p $(REVG_GATES_NEGATIVE)/src
	cp -r $(REVG_SRC)/rtl $(REVG_SRC)/tb $(REVG_GATES_NEGATIVE)/src/
	python3 eco/revf/gates/drop_term.py $(REVG_GATES_NEGATIVE)/src/rtl/fec_sram_2p_1024x32.sv --gate u_cg_a_capture \
	  --term 1
	if $(REVG_CHECKS_MAKE) revg-gate-run REVG_GATES_SRC=$(REVG_GATES_NEGATIVE)/src \
	     REVG_GATES_OUT=$(REVG_GATES_NEGATIVE)/check > $(REVG_GATES_NEGATIVE)/check.log 2>&1; then \
	  echo "revg-gate-check passed on the mutant"; exit 1; \
	fi
	grep 'runs passed' $(REVG_GATES_NEGATIVE)/check.log
	grep -l 'GATE MISS.*u_bank[0-3]\.u_cg_a_capture' $(REVG_GATES_NEGATIVE)/check/runs/run.*.log
	grep -h -m1 'GATE MISS' $(REVG_GATES_NEGATIVE)/check/runs/run.*.log | head -1

# Enable mutants 19, 21 and 100, each caught by its own gate-activity assertion, as in revf-gate-activity
REVG_ACTIVITY = $(REVG_CHECKS)/gate-activity
REVG_ACTIVITY_MUTANTS ?= $(REVF_ACTIVITY_MUTANTS)
REVG_ACTIVITY_TEST ?= $(REVF_ACTIVITY_TEST)

revg-gate-activity: $(REVG_SRC)/design.json $(REVF_GATES_REFERENCE)/design.json
	rm -rf $(REVG_ACTIVITY) && mkdir -p $(REVG_ACTIVITY)
	$(REVG_CHECKS_MAKE) revg-gate-run REVG_GATES_SRC=$(REVG_SRC) REVG_GATES_OUT=$(REVG_ACTIVITY)/unmutated \
	  > $(REVG_ACTIVITY)/unmutated.log 2>&1 \
	  || { tail -20 $(REVG_ACTIVITY)/unmutated.log; echo "unmutated: the gate check failed"; exit 1; }
	! grep -l 'Assertion failed' $(REVG_ACTIVITY)/unmutated/runs/run.*.log
	echo "unmutated: $$(grep 'runs passed' $(REVG_ACTIVITY)/unmutated.log)"
	for mutant in $(REVG_ACTIVITY_MUTANTS); do \
	  out=$(REVG_ACTIVITY)/$$mutant; \
	  mkdir -p $$out/src && cp -r $(REVG_SRC)/rtl $(REVG_SRC)/tb $$out/src/ || exit 1; \
	  python3 eco/revf/gates/activity.py apply --mutant $$mutant --root $$out/src || exit 1; \
	  if $(REVG_CHECKS_MAKE) revg-gate-run REVG_GATES_SRC=$$out/src REVG_GATES_OUT=$$out/check \
	       REVG_GATES_ONLY='$(REVG_ACTIVITY_TEST)' > $$out/check.log 2>&1; then \
	    echo "mutant $$mutant: the bench passed on the mutant"; exit 1; \
	  fi; \
	  grep -q 'runs passed' $$out/check.log || { echo "mutant $$mutant: the check stopped before the bench"; exit 1; }; \
	  prlimit --fsize=50000000 --core=0 $$out/check/harness/obj/harness +verilator+seed+1 \
	    +verilator+error+limit+10 $(REVG_ACTIVITY_TEST) +period_ns=9.259 > $$out/activity.log 2>&1 \
	    && { echo "mutant $$mutant: the run passed"; exit 1; }; \
	  python3 eco/revf/gates/activity.py judge --mutant $$mutant --root $$out/src --log $$out/activity.log \
	    || exit 1; \
	done

# Revision F's mutant proofs. port_busy elaborates the whole top, which needs the 256x32 black box.
revg-proofs: $(REVG_SRC)/design.json
	$(MAKE) --no-print-directory -f eco/revf/proofs.mk revf-proofs REVF_PROOF_SRC=$(REVG_SRC) \
	  REVF_PROOF_DIR=$(REVG_CHECKS)/proofs \
	  REVF_PROOF_RTL="eco/revg/bank_macro.sv $(REVG_FILES:%=$(REVG_SRC)/rtl/%)"

# Bank wrappers side by side
# Revision F's wrapper keeps its name, and revision G's copy is renamed to fec_sram_2p_1024x32_revg. Both drive
# rows {2'b00, row} with row 0 to 255. The simulator starts every register and macro row at a random value, so a
# word that was not written reads differently in the two macros and counts as a mismatch.
REVG_WRAPPER = $(REVG_CHECKS)/wrapper-check
REVG_WRAPPER_NEGATIVE = $(REVG_CHECKS)/wrapper-check-negative
REVG_WRAPPER_SEEDS ?= 1 2 3 4 5 6 7 8
REVG_WRAPPER_CYCLES ?= 200000
REVG_WRAPPER_MODELS = $(REVG_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(REVG_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(REVG_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(REVG_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(REVG_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
REVG_WRAPPER_VERILATOR = verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique -j 4

# Bench of revision F's wrapper and the revision G wrapper $(1), in $(2)
define revg_wrapper_build
	mkdir -p $(2)
	sed 's/^module fec_sram_2p_1024x32 (/module fec_sram_2p_1024x32_revg (/' $(1) > $(2)/fec_sram_2p_1024x32_revg.sv
	grep -q '^module fec_sram_2p_1024x32_revg (' $(2)/fec_sram_2p_1024x32_revg.sv
	$(REVG_WRAPPER_VERILATOR) --Mdir $(2)/obj -o bench --top-module revg_wrapper_bench $(REVG_WRAPPER_MODELS) \
	  $(REVG_REVF_SRC)/rtl/fec_clock_gate.sv $(REVG_REVF_SRC)/rtl/fec_sram_2p_1024x32.sv \
	  $(2)/fec_sram_2p_1024x32_revg.sv eco/revg/wrapper_bench.sv > $(2)/verilate.log 2>&1 \
	  || { grep -v SPECIFYIGN $(2)/verilate.log | tail -20; exit 1; }
endef

# Every seed must end in WRAPPER PASS with exit code 0
revg-wrapper-check: $(REVG_SRC)/design.json
	rm -rf $(REVG_WRAPPER)
	$(call revg_wrapper_build,$(REVG_SRC)/rtl/fec_sram_2p_1024x32.sv,$(REVG_WRAPPER))
	@failed=0; \
	for seed in $(REVG_WRAPPER_SEEDS); do \
	  log=$(REVG_WRAPPER)/run.seed=$$seed.log; \
	  $(REVG_WRAPPER)/obj/bench +seed=$$seed +cycles=$(REVG_WRAPPER_CYCLES) +verilator+seed+$$seed \
	    +verilator+rand+reset+2 > $$log 2>&1; \
	  code=$$?; \
	  grep -h '^WRAPPER seed' $$log || echo "seed $$seed: no summary, exit $$code"; \
	  if [ $$code != 0 ] || ! grep -q '^WRAPPER PASS' $$log || ! grep -q '^WRAPPER seed' $$log \
	     || grep -q 'Assertion failed\|%Error' $$log; then \
	    failed=$$((failed + 1)); grep -h -m3 'MISMATCH\|%Error\|Assertion' $$log; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then \
	  echo "revg-wrapper-check: $$failed of $(words $(REVG_WRAPPER_SEEDS)) seeds failed"; exit 1; \
	fi; \
	echo "revg-wrapper-check: $(words $(REVG_WRAPPER_SEEDS)) of $(words $(REVG_WRAPPER_SEEDS)) seeds passed"

# Revision G's wrapper with bit 7 of port A's row dropped must mismatch on every seed, and the unchanged wrapper
# must stop on its row assertion when port A reads row 256
revg-wrapper-check-negative: $(REVG_SRC)/design.json
	rm -rf $(REVG_WRAPPER_NEGATIVE) && mkdir -p $(REVG_WRAPPER_NEGATIVE)
	cp $(REVG_SRC)/rtl/fec_sram_2p_1024x32.sv $(REVG_WRAPPER_NEGATIVE)/dropped_bit.sv
	python3 tb/revc/mutate.py $(REVG_WRAPPER_NEGATIVE)/dropped_bit.sv ".A_ADDR      (a_addr[7:0])," \
	  ".A_ADDR      ({1'b0, a_addr[6:0]}),"
	$(call revg_wrapper_build,$(REVG_WRAPPER_NEGATIVE)/dropped_bit.sv,$(REVG_WRAPPER_NEGATIVE)/dropped_bit)
	@for seed in $(REVG_WRAPPER_SEEDS); do \
	  log=$(REVG_WRAPPER_NEGATIVE)/dropped_bit/run.seed=$$seed.log; \
	  if $(REVG_WRAPPER_NEGATIVE)/dropped_bit/obj/bench +seed=$$seed +cycles=$(REVG_WRAPPER_CYCLES) \
	       +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; then \
	    echo "seed $$seed: the wrapper without row bit 7 passed"; exit 1; \
	  fi; \
	  grep -q '^MISMATCH' $$log || { echo "seed $$seed: failed, but not on a mismatch"; tail -3 $$log; exit 1; }; \
	  echo "seed $$seed: caught, $$(grep -h '^WRAPPER seed' $$log | sed 's/.*, \([0-9]* mismatches\)/\1/')"; \
	done
	@grep -h -m1 '^MISMATCH' $(REVG_WRAPPER_NEGATIVE)/dropped_bit/run.seed=1.log
	$(call revg_wrapper_build,$(REVG_SRC)/rtl/fec_sram_2p_1024x32.sv,$(REVG_WRAPPER_NEGATIVE)/high_row)
	@log=$(REVG_WRAPPER_NEGATIVE)/high_row/run.log; \
	if $(REVG_WRAPPER_NEGATIVE)/high_row/obj/bench +seed=1 +cycles=1000 +high_row +verilator+rand+reset+2 \
	     > $$log 2>&1; then \
	  echo "row 256: the run passed"; exit 1; \
	fi; \
	grep -m1 'fec_sram_2p_1024x32_revg.sv:[0-9]*: Assertion failed in revg_wrapper_bench.u_revg' $$log \
	  || { echo "row 256: failed, but not on revision G's row assertion"; tail -3 $$log; exit 1; }
