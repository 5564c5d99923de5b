# Revision C against revision B, and the checks of revision C's own assertion
#   make revc-equiv            the top without the issue window by matched registers, the issue window from reset
#   make revc-equiv-negative   the same proofs on mutated copies of revision C, each of which must fail
#   make revc-wait-negative    the workload on a copy with the wait bound at 6, which must stop on that assertion

REVB_SRC = build/eco2/src
REVC_SRC = build/revc/src
REVC_EQUIV = build/revc-equiv
REVC_SLANG = read_slang -D SYNTHESIS --ignore-assertions --ignore-timing
REVC_YOSYS = yosys -q -w 'like .anyseq'
revc_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)/design.json"))["files"]))')

.PHONY: revc-equiv revc-equiv-negative revc-wait-negative

# Top without fec_issue: flattened, macros, clock gates and fec_issue as black boxes, asynchronous resets as
# muxes. Revision B's reader numbers the egress last flags from the other end, so they are renumbered first.
# $(1) revision B folder, $(2) revision C folder, $(3) output folder
define revc_top
	mkdir -p $(3)
	for side in b c; do \
	  if [ $$side = b ]; then src=$(1); else src=$(2); fi; \
	  $(REVC_YOSYS) -l $(3)/rev$$side.log -p "read_verilog -sv -lib tb/proofs/macros.sv tb/revc/cells.sv; \
	    $(REVC_SLANG) --blackboxed-module fec_issue --top tonlesap_fec \
	    $$(python3 -c "import json; print(' '.join(json.load(open('$$src/design.json'))['files']))"); \
	    hierarchy -top tonlesap_fec; proc; flatten; memory_map; opt_clean; async2sync; opt_clean; \
	    rename tonlesap_fec rev$$side; select rev$$side; write_json -selected $(3)/rev$$side.json" || exit 1; \
	done
	python3 tb/revc/reverse_bits.py $(3)/revb.json $(3)/revb_mapped.json --module revb --wire u_egress.queue_last
	yosys -l $(3)/equiv.log -p "read_verilog -sv -lib tb/proofs/macros.sv tb/revc/cells.sv; \
	  $(REVC_SLANG) -G WINDOW_DEPTH=15 --top fec_issue $(1)/rtl/fec_issue.sv; blackbox fec_issue; \
	  read_json $(3)/revb_mapped.json; read_json $(3)/revc.json; equiv_make revb revc equiv; hierarchy -top equiv; \
	  equiv_simple -seq 1; equiv_induct -ignore-unknown-cells; equiv_status -assert" > /dev/null
endef

# fec_issue of both revisions with their registers as ports, in the miter of issue_miter.sv
define revc_miter
	mkdir -p $(3)
	$(REVC_YOSYS) -l $(3)/miter.log -p "$(REVC_SLANG) -G WINDOW_DEPTH=15 --top fec_issue $(1)/rtl/fec_issue.sv; \
	  rename fec_issue fec_issue_b; proc; expose -dff fec_issue_b; \
	  $(REVC_SLANG) -G WINDOW_DEPTH=15 --top fec_issue $(2)/rtl/fec_issue.sv; \
	  rename fec_issue fec_issue_c; proc; expose -dff fec_issue_c; \
	  read_slang --top issue_miter tb/revc/issue_miter.sv; hierarchy -top issue_miter; proc; flatten; opt_clean; \
	  write_rtlil $(3)/miter.il"
	cp tb/revc/issue.sby $(3)/issue.sby
endef

revc-equiv: build/revc/src/design.json
	rm -rf $(REVC_EQUIV) && mkdir -p $(REVC_EQUIV)
	start=$$(date +%s); \
	$(MAKE) --no-print-directory revc-equiv-top REVC_OUT=$(REVC_EQUIV)/top REVC_COPY=$(REVC_SRC) && \
	echo "top proved in $$(( $$(date +%s) - start )) s"
	start=$$(date +%s); \
	$(MAKE) --no-print-directory revc-equiv-issue REVC_OUT=$(REVC_EQUIV)/issue REVC_COPY=$(REVC_SRC) && \
	cd $(REVC_EQUIV)/issue && sby -f issue.sby prove > prove.log && grep -q 'DONE (PASS' prove.log && \
	echo "fec_issue proved by induction in $$(( $$(date +%s) - start )) s"

.PHONY: revc-equiv-top revc-equiv-issue
revc-equiv-top:
	$(call revc_top,$(REVB_SRC),$(REVC_COPY),$(REVC_OUT))

revc-equiv-issue:
	$(call revc_miter,$(REVB_SRC),$(REVC_COPY),$(REVC_OUT))

# Mutated copies: the limit flag loaded from the current count, the egress flags numbered from the other end,
# and the issue window fed bank_half for bank_full
REVC_NEGATIVE = build/revc-equiv-negative

revc-equiv-negative: build/revc/src/design.json
	rm -rf $(REVC_NEGATIVE) && mkdir -p $(REVC_NEGATIVE)
	for mutant in limit last port; do cp -r $(REVC_SRC) $(REVC_NEGATIVE)/$$mutant; done
	python3 tb/revc/mutate.py $(REVC_NEGATIVE)/limit/rtl/fec_issue.sv \
	  'at_limit      <= at_limit_d;' 'at_limit      <= oldest_passed == PASSED_LIMIT;'
	python3 tb/revc/mutate.py $(REVC_NEGATIVE)/last/rtl/fec_egress.sv \
	  'logic [DEPTH-1:0] queue_last;' 'logic [0:DEPTH-1] queue_last;'
	python3 tb/revc/mutate.py $(REVC_NEGATIVE)/port/rtl/fec_replay.sv '.bank_full     (bank_full),' \
	  '.bank_full     (bank_half),'
	for mutant in limit last port; do \
	  sed -i "s#$(REVC_SRC)/#$(REVC_NEGATIVE)/$$mutant/#" $(REVC_NEGATIVE)/$$mutant/design.json; done
	for mutant in last port; do \
	  if $(MAKE) --no-print-directory revc-equiv-top REVC_OUT=$(REVC_NEGATIVE)/$$mutant/top \
	       REVC_COPY=$(REVC_NEGATIVE)/$$mutant > $(REVC_NEGATIVE)/$$mutant/top.log 2>&1; then \
	    echo "top proof passed on mutant $$mutant"; exit 1; fi; \
	  grep -q 'ERROR: Found [1-9][0-9]* unproven .equiv cells in .equiv_status -assert' $(REVC_NEGATIVE)/$$mutant/top/equiv.log \
	    || { echo "top proof of mutant $$mutant ended without unproven points"; exit 1; }; \
	  echo "top proof fails on mutant $$mutant"; \
	done
	$(MAKE) --no-print-directory revc-equiv-issue REVC_OUT=$(REVC_NEGATIVE)/limit/issue REVC_COPY=$(REVC_NEGATIVE)/limit
	cd $(REVC_NEGATIVE)/limit/issue && { sby -f issue.sby bounded > bounded.log; true; } && \
	  grep -q 'DONE (FAIL' bounded.log && grep -q 'Assert failed in issue_miter' bounded.log
	@echo "issue proof fails on mutant limit"

# Workload with WAIT_BOUND 6, through the sign-off bench with the workload alone
REVC_WAIT = build/revc-wait-negative

revc-wait-negative: build/revc/src/design.json
	rm -rf $(REVC_WAIT) && mkdir -p $(REVC_WAIT)
	cp -r $(REVC_SRC) $(REVC_WAIT)/src
	python3 tb/revc/mutate.py $(REVC_WAIT)/src/rtl/fec_issue.sv \
	  'localparam int WAIT_BOUND = int'"'"'(PASSED_LIMIT) * (IDLE_RUN + 1) + IDLE_RUN;' 'localparam int WAIT_BOUND = 6;'
	python3 tb/revc/negative_config.py --design $(REVC_SRC)/design.json --config signoff/tonlesap_fec_revc.toml \
	  --root $(REVC_WAIT)/src --test workload --out $(REVC_WAIT)
	signoff run $(REVC_WAIT)/signoff.toml --only bench --out $(REVC_WAIT)/run > $(REVC_WAIT)/run.log 2>&1; true
	grep -q '^FAIL  bench' $(REVC_WAIT)/run.log
	test $$(grep -c 'fail run/' $(REVC_WAIT)/run.log) = 1
	grep 'fail run/test=workload' $(REVC_WAIT)/run.log | grep -q 'u_issue.oldest_wait_bound'
	@echo "workload stops on oldest_wait_bound with WAIT_BOUND 6"
