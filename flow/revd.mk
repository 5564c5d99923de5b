# Revision D, revision C's function with spare cells, and revision D1, ECO 3 on revision D's metal layers
#   make revd          synthesis and layout to GDS, in build/revd
#   make revd-synth    synthesis of revision D alone
#   make revd1-synth   synthesis of revision D1's RTL, the equivalence reference of the metal-only step

.PHONY: revd revd-synth revd1-synth

revd-synth: build/revd/syn/$(DESIGN).v
revd1-synth: build/revd1/syn/$(DESIGN).v

ifeq ($(filter revc revd,$(VARIANT)),)
ifndef ECO_SYNTH
build/revd/syn/$(DESIGN).v build/revd1/syn/$(DESIGN).v: build/%/syn/$(DESIGN).v: build/%/src/design.json $(REVC_SDC) \
    flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/$*/syn SYN_RTL="$(call eco_rtl,$*)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

revd: build/revd/syn/$(DESIGN).v build/base/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -o build/revd/syn/$(DESIGN).v final VARIANT=revd
endif
endif
