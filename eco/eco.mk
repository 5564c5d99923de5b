# ECO revisions: the frozen RTL and testbench copied to build/REVISION/src with the revision's patches applied
#   make eco-src     both copies, rebuilt when the content of a frozen source or a patch changes
#   make eco-func    the sign-off command's function checks on both revisions (eco1-func, eco2-func alone)
#   make revc-src    the copy of revision C, built the same way, with clk at 108 MHz
#   make revd-src    revision D, revision C with its own ID; make revd1-src, revision D with ECO 3
#   make reve-src    revision E, revision D1's sources with its own ID; make reve1-src, revision E with ECO 4
#   make reve1-func  the sign-off command's function checks on revision E1
#   make revf-src    revision F, revision E1's sources with its clock gates and its own ID; make revf-func
# eco2 is eco1 with a second patch on top, revc is eco2 with a third, revd is revc with a fourth and revd1 is revd
# with ECO 3; reve is revd1 with a patch that sets its ID, reve1 is reve with ECO 4, and revf is reve1 with its
# clock gates and ID.

ECO_REVISIONS = eco1 eco2
COPY_REVISIONS = $(ECO_REVISIONS) revc revd revd1 reve reve1 revf
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES_revc = eco/eco1.patch eco/eco2.patch eco/revc.patch
ECO_PATCHES_revd = $(ECO_PATCHES_revc) eco/revd.patch
ECO_PATCHES_revd1 = $(ECO_PATCHES_revd) eco/eco3.patch
ECO_PATCHES_reve = $(ECO_PATCHES_revd1) eco/reve.patch
ECO_PATCHES_reve1 = $(ECO_PATCHES_reve) eco/eco4.patch
ECO_PATCHES_revf = $(ECO_PATCHES_reve1) eco/revf.patch
ECO_COPY_ARGS_revc = --clk-period-ns 9.259 --flow-config flow/config_revc.mk \
                     --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
ECO_COPY_ARGS_revd = --clk-period-ns 9.259 --flow-config flow/config_revd.mk \
                     --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
ECO_COPY_ARGS_revd1 = $(ECO_COPY_ARGS_revd)
ECO_COPY_ARGS_reve = --clk-period-ns 9.259 --flow-config flow/config_reve.mk \
                     --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
ECO_COPY_ARGS_reve1 = $(ECO_COPY_ARGS_reve)
ECO_COPY_ARGS_revf = --clk-period-ns 9.259 --flow-config flow/config_revf.mk \
                     --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
ECO_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) design.json eco/eco.mk eco/design_copy.py

.PHONY: eco-src eco-func reve1-func revf-func $(COPY_REVISIONS:%=%-src) $(ECO_REVISIONS:%=%-func) FORCE

eco-src: $(ECO_REVISIONS:%=%-src)

$(COPY_REVISIONS:%=%-src): %-src: build/%/src/design.json

$(COPY_REVISIONS:%=build/%/src.sha): build/%/src.sha: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES_$*))

# A patch that does not apply exactly, reject or fuzz, leaves no copy behind
$(COPY_REVISIONS:%=build/%/src/design.json): build/%/src/design.json: build/%/src.sha
	rm -rf build/$*/src
	mkdir -p build/$*/src
	cp -r rtl tb build/$*/src/
	for patch in $(ECO_PATCHES_$*); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d build/$*/src -i $(CURDIR)/$$patch \
	    || { rm -rf build/$*/src; echo "$$patch does not apply to the sources of $*"; exit 1; }; \
	done
	python3 eco/design_copy.py --root build/$*/src --output $@ $(ECO_COPY_ARGS_$*)

# Lock, design, bench, coverage and mutants, as CI runs them on the base
eco-func: $(ECO_REVISIONS:%=%-func)

$(ECO_REVISIONS:%=%-func) reve1-func revf-func: %-func: build/%/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_$*.toml --only lock,design,bench,mutants,coverage --out build/$*/func

# The set-and-clear test of ECO 2
#   make placement-reach       its STATUS access is placed on every core cycle up to 5,000 at every bench clock,
#                              which the launch-edge search of release 1.0 does not do
#   make clear-wins-negative   the test stops on copies of eco2 and revc in which a clearing write beats the set
PLACEMENT_LOG = build/placement-reach

.PHONY: placement-reach clear-wins-negative

placement-reach:
	mkdir -p $(PLACEMENT_LOG)
	python3 eco/placement_reach.py
	if python3 eco/placement_reach.py --method launch-edge --clk-ns 9.259 9.876 --show 3961 3974 3987 \
	     > $(PLACEMENT_LOG)/launch-edge.log; then echo "the launch-edge search met every offset"; exit 1; fi
	grep -q 'clk 9.260 ns pclk 19.994 ns (seed class 1): .* 3974:missed' $(PLACEMENT_LOG)/launch-edge.log
	@tail -1 $(PLACEMENT_LOG)/launch-edge.log
	@echo "the launch-edge search misses offset 3974 at 9.260 ns, as revc-01 saw"

CLEAR_WINS = build/clear-wins-negative

clear-wins-negative: build/eco2/src/design.json build/revc/src/design.json
	rm -rf $(CLEAR_WINS)
	for level in eco2 revc; do \
	  mkdir -p $(CLEAR_WINS)/$$level && cp -r build/$$level/src $(CLEAR_WINS)/$$level/src && \
	  python3 tb/revc/mutate.py $(CLEAR_WINS)/$$level/src/rtl/fec_core_regs.sv \
	    'end else if (solve_done && solve_result == 2'"'"'d1 && solve_inactive == 7'"'"'d64) begin' \
	    'end else if (solve_done && solve_result == 2'"'"'d1 && solve_inactive == 7'"'"'d64 && !(accept && cmd_reg == REG_STATUS && cmd_wdata[6])) begin' && \
	  python3 tb/revc/negative_config.py --design build/$$level/src/design.json \
	    --config signoff/tonlesap_fec_$$level.toml --root $(CLEAR_WINS)/$$level/src --test solve_abort \
	    --out $(CLEAR_WINS)/$$level || exit 1; \
	  $(SIGNOFF_RUN) $(CLEAR_WINS)/$$level/signoff.toml --only bench --out $(CLEAR_WINS)/$$level/run \
	    > $(CLEAR_WINS)/$$level/run.log 2>&1; \
	  grep -q '^FAIL  bench' $(CLEAR_WINS)/$$level/run.log || { echo "$$level: bench passed on the mutant"; exit 1; }; \
	  grep -q 'set must win' $(CLEAR_WINS)/$$level/run/bench/*.log \
	    || { echo "$$level: the bench failed, but not on the set and clear in one cycle"; exit 1; }; \
	  echo "$$level: solve_abort fails when the clear wins in the cycle of the set"; \
	done
