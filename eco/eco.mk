# ECO revisions: the frozen RTL and testbench copied to build/REVISION/src with the revision's patches applied
#   make eco-src     both copies, rebuilt when the content of a frozen source or a patch changes
#   make eco-func    the sign-off command's function checks on both revisions (eco1-func, eco2-func alone)
#   make revc-src    the copy of revision C, built the same way, with clk at 108 MHz
# eco2 is eco1 with a second patch on top, and revc is eco2 with a third.

ECO_REVISIONS = eco1 eco2
COPY_REVISIONS = $(ECO_REVISIONS) revc
ECO_PATCHES_eco1 = eco/eco1.patch
ECO_PATCHES_eco2 = eco/eco1.patch eco/eco2.patch
ECO_PATCHES_revc = eco/eco1.patch eco/eco2.patch eco/revc.patch
ECO_COPY_ARGS_revc = --clk-period-ns 9.259 --flow-config flow/config_revc.mk \
                     --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
ECO_INPUTS = $(sort $(wildcard rtl/*.sv) $(shell find tb -type f)) design.json eco/eco.mk eco/design_copy.py

.PHONY: eco-src eco-func $(COPY_REVISIONS:%=%-src) $(ECO_REVISIONS:%=%-func) FORCE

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

$(ECO_REVISIONS:%=%-func): %-func: build/%/src/design.json
	signoff run signoff/tonlesap_fec_$*.toml --only lock,design,bench,mutants,coverage --out build/$*/func
