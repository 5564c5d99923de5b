# Revision C at 108 MHz: its patched sources (make revc-src), their synthesis with the revision's constraints, and
# the layout as the flow variant revc in the outline and pins of the routed base
#   make revc          synthesis and layout to GDS, in build/revc
#   make revc-synth    synthesis alone

.PHONY: revc revc-synth

revc-synth: build/revc/syn/$(DESIGN).v

ifneq ($(VARIANT),revc)
ifndef ECO_SYNTH
build/revc/syn/$(DESIGN).v: build/revc/src/design.json $(REVC_SDC) flow/constraints/tonlesap_fec_common.sdc
	$(MAKE) --no-print-directory synth-netlist SYN_DIR=build/revc/syn SYN_RTL="$(call eco_rtl,revc)" \
	  SYN_SDC=$(REVC_SDC) ECO_SYNTH=1

revc: build/revc/syn/$(DESIGN).v build/base/final/$(DESIGN).gds
	$(MAKE) --no-print-directory -o build/revc/syn/$(DESIGN).v final VARIANT=revc
endif
endif
