# Revisions A1 and G1, ECO 5 on revisions A and G: SLICE_COUNT counts the TLAST transfer at the egress port,
# each reset port enters the other clock's domain through two flops of that clock, and the command pulse belongs
# to the core reset alone. The repaired sources are copies with the patch on top, synthesized on their own as
# the equivalence reference of the step on each routed layout.
#   make reva1-src, revg1-src      revision A's sources with eco/eco5.patch, revision G's with eco/eco5_revg.patch
#   make reva1-synth, revg1-synth  their synthesis, in build/reva1/syn and build/revg1/syn
#   make reva1-func, revg1-func    the sign-off command's function checks on each copy

ECO5_PATCHES_reva1 = eco/eco5.patch
ECO5_PATCHES_revg1 = $(ECO_PATCHES_revg) eco/eco5_revg.patch
ECO5_COPY_ARGS_reva1 = --without-eco1
ECO5_COPY_ARGS_revg1 = --clk-period-ns 9.259 --flow-config flow/config_revg.mk \
                       --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc

.PHONY: reva1-src revg1-src reva1-synth revg1-synth reva1-func revg1-func

reva1-src: build/reva1/src/design.json
revg1-src: build/revg1/src/design.json

build/reva1/src.sha build/revg1/src.sha: build/%/src.sha: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO5_PATCHES_$*) eco/eco5.mk eco/revg/src.mk)

# A patch that does not apply exactly, reject or fuzz, leaves no copy behind. Revision G's copy names the
# 256x32 macro for the symbol banks, as revision G's own copy does.
build/reva1/src/design.json build/revg1/src/design.json: build/%/src/design.json: build/%/src.sha
	rm -rf build/$*/src
	mkdir -p build/$*/src
	cp -r rtl tb build/$*/src/
	for patch in $(ECO5_PATCHES_$*); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d build/$*/src -i $(CURDIR)/$$patch \
	    || { rm -rf build/$*/src; echo "$$patch does not apply to the sources of $*"; exit 1; }; \
	done
	python3 eco/design_copy.py --root build/$*/src --output $@.tmp $(ECO5_COPY_ARGS_$*)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  d["macros"] = [sys.argv[3] if m == sys.argv[2] and sys.argv[5] == "revg1" else m for m in d["macros"]]; \
	  open(sys.argv[4], "w").write(json.dumps(d, indent=2) + "\n")' \
	  $@.tmp $(REVG_BANK_OLD) $(REVG_BANK_NEW) $@ $*
	rm $@.tmp

reva1-synth: build/reva1/syn/$(DESIGN).v
revg1-synth: build/revg1/syn/$(DESIGN).v

ifndef ECO_SYNTH
build/reva1/syn/$(DESIGN).v: build/reva1/src/design.json
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/reva1/syn SYN_RTL="$(call eco_rtl,reva1)" ECO_SYNTH=1

build/revg1/syn/$(DESIGN).v: build/revg1/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/revg1/syn SYN_RTL="$(call eco_rtl,revg1)" \
	  SYN_MACROS="$(REVG_MACROS)" SYN_SDC=$(REVC_SDC) ECO_SYNTH=1
endif

reva1-func revg1-func: %-func: build/%/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_$*.toml --only lock,design,bench,mutants,coverage --out build/$*/func

# The held-egress test fails on each revision's RTL before ECO 5, run with the repaired copy's bench
#   make eco5-negative    both revisions; CI runs revision A's alone (ECO5_NEGATIVE_LEVELS=reva1)
ECO5_NEGATIVE = build/eco5-negative
ECO5_NEGATIVE_LEVELS ?= reva1 revg1
ECO5_RTL_BEFORE_reva1 = rtl
ECO5_RTL_BEFORE_revg1 = build/revg/src/rtl

.PHONY: eco5-negative

eco5-negative: $(ECO5_NEGATIVE_LEVELS:%=build/%/src/design.json) build/revg/src/design.json
	rm -rf $(ECO5_NEGATIVE)
	for level in $(ECO5_NEGATIVE_LEVELS); do \
	  out=$(ECO5_NEGATIVE)/$$level; mkdir -p $$out && cp -r build/$$level/src $$out/src && rm -rf $$out/src/rtl || exit 1; \
	  case $$level in reva1) before=$(ECO5_RTL_BEFORE_reva1) ;; revg1) before=$(ECO5_RTL_BEFORE_revg1) ;; esac; \
	  cp -r $$before $$out/src/rtl || exit 1; \
	  python3 tb/revc/negative_config.py --design build/$$level/src/design.json \
	    --config signoff/tonlesap_fec_$$level.toml --root $$out/src --test small_blocks --out $$out || exit 1; \
	  $(SIGNOFF_RUN) $$out/signoff.toml --only bench --out $$out/run > $$out/run.log 2>&1; \
	  grep -q '^FAIL  bench' $$out/run.log || { echo "$$level: bench passed on the RTL before ECO 5"; exit 1; }; \
	  grep -q 'a slice counts once its TLAST word has been transferred' $$out/run/bench/run.*.log \
	    || { echo "$$level: the bench failed, but not on SLICE_COUNT"; exit 1; }; \
	  echo "$$level: small_blocks fails on the RTL before ECO 5:"; \
	  grep -h 'SLICE_COUNT [0-9]*, [0-9]* expected' $$out/run/bench/run.*.log | sed 's/^/  /'; \
	done
