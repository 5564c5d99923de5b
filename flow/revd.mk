# Revision D, revision C's function with spare cells, and revision D1, ECO 3 on revision D's metal layers
#   make revd          synthesis and layout to GDS, in build/revd
#   make revd-synth    synthesis of revision D alone
#   make revd1-synth   synthesis of revision D1's RTL, the equivalence reference of the metal-only step

.PHONY: revd revd-synth revd1-synth base-clock-mean

revd-synth: build/revd/syn/$(DESIGN).v
revd1-synth: build/revd1/syn/$(DESIGN).v

ifeq ($(filter revc revd,$(VARIANT)),)
ifndef ECO_SYNTH
build/revd/syn/$(DESIGN).v build/revd1/syn/$(DESIGN).v: build/%/syn/$(DESIGN).v: build/%/src/design.json $(REVC_SDC) \
    flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/$*/syn SYN_RTL="$(call eco_rtl,$*)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

# make revd always asks the flow, whose stages decide what to redo; a target that only needs revision D's layout
# takes it as it is once it exists, so that two make runs never lay it out at once
revd: build/revd/syn/$(DESIGN).v build/base/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -o build/revd/syn/$(DESIGN).v final VARIANT=revd

build/revd/final/$(DESIGN).gds: build/revd/syn/$(DESIGN).v build/base/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -o build/revd/syn/$(DESIGN).v final VARIANT=revd
endif
endif

# Revision A's mean clock arrival at its clk registers at the clock-tree stage, the target of revision D's balance
base-clock-mean: build/pnr/results/ihp-sg13g2/$(DESIGN)/base/4_cts.odb
	CLOCK_MEAN_ODB=$< CLOCK_MEAN_SDC=flow/constraints/tonlesap_fec_func.sdc CLOCK_MEAN_SET_RC=$(PLATFORM_DIR)/setRC.tcl \
	CLOCK_MEAN_LIBS_slow='$(call views_liberty,slow)' CLOCK_MEAN_LIBS_typ='$(call views_liberty,typ)' \
	CLOCK_MEAN_LIBS_fast='$(call views_liberty,fast)' $(PNR_EXE) -no_init -threads 4 -exit flow/clock_mean.tcl \
	  | grep '^mean clk arrival'
