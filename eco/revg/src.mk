# Revision G's sources: revision F's copy with eco/revg.patch, in build/revg/src
#   make revg-src    the patched copy and its design.json, rebuilt when a frozen source or a patch changes
#   make revg-func   the sign-off command's function checks on revision G (lock, design, bench, coverage, mutants)
# The copy's design.json names the kit's 256x32 two-port macro in place of the 1024x32, as revision G's sign-off
# configuration does.

ECO_PATCHES_revg = $(ECO_PATCHES_revf) eco/revg.patch
REVG_BANK_OLD = RM_IHPSG13_2P_1024x32_c2_bm_bist
REVG_BANK_NEW = RM_IHPSG13_2P_256x32_c2_bm_bist
REVG_MACROS = $(subst $(REVG_BANK_OLD),$(REVG_BANK_NEW),$(MACROS))

.PHONY: revg-src revg-func

revg-src: build/revg/src/design.json

build/revg/src.sha: FORCE
	$(call stamp,$@,$(ECO_INPUTS) $(ECO_PATCHES_revg) eco/revg/src.mk)

# A patch that does not apply exactly, reject or fuzz, leaves no copy behind
build/revg/src/design.json: build/revg/src.sha
	rm -rf build/revg/src
	mkdir -p build/revg/src
	cp -r rtl tb build/revg/src/
	for patch in $(ECO_PATCHES_revg); do \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d build/revg/src -i $(CURDIR)/$$patch \
	    || { rm -rf build/revg/src; echo "$$patch does not apply to the sources of revg"; exit 1; }; \
	done
	python3 eco/design_copy.py --root build/revg/src --output $@.tmp --clk-period-ns 9.259 \
	  --flow-config flow/config_revg.mk --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  assert d["macros"].count(sys.argv[2]) == 1, "no $(REVG_BANK_OLD) in design.json"; \
	  d["macros"] = [sys.argv[3] if m == sys.argv[2] else m for m in d["macros"]]; \
	  open(sys.argv[4], "w").write(json.dumps(d, indent=2) + "\n")' \
	  $@.tmp $(REVG_BANK_OLD) $(REVG_BANK_NEW) $@
	rm $@.tmp

revg-func: build/revg/src/design.json
	$(SIGNOFF_RUN) signoff/tonlesap_fec_revg.toml --only lock,design,bench,mutants,coverage --out build/revg/func
