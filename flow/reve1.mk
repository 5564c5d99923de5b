# Revision E1, ECO 4 on revision E's layout: its patched RTL synthesized on its own, as the equivalence reference
#   make reve1-synth   synthesis of revision E1's RTL, in build/reve1/syn

.PHONY: reve1-synth

reve1-synth: build/reve1/syn/$(DESIGN).v

ifndef ECO_SYNTH
build/reve1/syn/$(DESIGN).v: build/reve1/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/reve1/syn SYN_RTL="$(call eco_rtl,reve1)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1
endif
