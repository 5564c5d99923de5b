# Reset crossing of a gate-level netlist: a register that a reset port clears asynchronously may feed only
# registers of its own clock that the same port clears, registers of the other clock, or registers with no reset.
#   make reset-crossing LEVEL=reva1    revision A1's synthesis, report in build/ownchecks/reva1
#   make reset-crossing LEVEL=revg1    revision G1's synthesis
#   make reset-crossing-negative       revisions A and G before ECO 5, which must fail
# The netlists are read as they are and never rebuilt here. Another netlist is checked with
#   make reset-crossing LEVEL=base RESET_CROSSING_NETLIST=build/base/final/tonlesap_fec.v

# Typical corner; every macro of the design and revision G's symbol bank
RESET_CROSSING_MACROS = $(sort $(MACROS) $(REVG_BANK_NEW))
RESET_CROSSING_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach macro,$(RESET_CROSSING_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
RESET_CROSSING_NETLIST ?= build/$(LEVEL)/syn/$(DESIGN).v
RESET_CROSSING = python3 signoff/scripts/reset_crossing.py --liberty $(RESET_CROSSING_LIBERTY)

.PHONY: reset-crossing reset-crossing-negative

reset-crossing:
	@test -n "$(LEVEL)" || { echo "reset-crossing: no LEVEL (reva1 or revg1)"; exit 2; }
	$(RESET_CROSSING) --netlist $(RESET_CROSSING_NETLIST) --report build/ownchecks/$(LEVEL)/reset_crossing.txt

# Before ECO 5 the check must fail on both revisions, and on the pairs that ECO 5 repairs: the command pulse
# c_valid_q, cleared by presetn, feeding pending, and the pclk end's p_busy or p_ack_seen, cleared by rst_n,
# feeding the APB slave. A run that cannot read its netlist exits with 2, which fails here too.
RESET_NEGATIVE = build/ownchecks/reset-crossing-negative

define reset_crossing_negative
	$(RESET_CROSSING) --netlist $(2) --report $(RESET_NEGATIVE)/$(1).txt > $(RESET_NEGATIVE)/$(1).log 2>&1; \
	  test $$? -eq 1 || { echo "reset-crossing did not fail on $(2)"; tail $(RESET_NEGATIVE)/$(1).log; exit 1; }
	grep -Eq '^u_cdc\.c_valid_q[^ ]* +clk +presetn +-> +u_regs\.pending[^ ]* ' $(RESET_NEGATIVE)/$(1).log \
	  || { echo "reset-crossing failed on $(2), but not on c_valid_q feeding pending"; exit 1; }
	grep -Eq '^u_cdc\.p_(busy|ack_seen)[^ ]* +pclk +rst_n +-> +u_apb\.' $(RESET_NEGATIVE)/$(1).log \
	  || { echo "reset-crossing failed on $(2), but not on p_busy or p_ack_seen feeding the APB slave"; exit 1; }
	@grep -E '^u_cdc\.(c_valid_q|p_busy|p_ack_seen)[^ ]* .* -> ' $(RESET_NEGATIVE)/$(1).log \
	  | awk '{ sub(/\[.*|\$$.*/, "", $$5); print $$1, $$3, "->", $$5 }' | sort | uniq -c
	@tail -1 $(RESET_NEGATIVE)/$(1).log
endef

# CI runs revision A's alone, whose synthesis it has
RESET_NEGATIVE_LEVELS ?= reva revg
reset_negative_netlist_reva = build/syn/$(DESIGN).v
reset_negative_netlist_revg = build/revg/syn/$(DESIGN).v

reset-crossing-negative: $(foreach level,$(RESET_NEGATIVE_LEVELS),$(reset_negative_netlist_$(level)))
	mkdir -p $(RESET_NEGATIVE)
	$(if $(filter reva,$(RESET_NEGATIVE_LEVELS)),$(call reset_crossing_negative,reva,$(reset_negative_netlist_reva)))
	$(if $(filter revg,$(RESET_NEGATIVE_LEVELS)),$(call reset_crossing_negative,revg,$(reset_negative_netlist_revg)))
	@echo "reset-crossing fails before ECO 5 on $(RESET_NEGATIVE_LEVELS), on c_valid_q and on the pclk end"
