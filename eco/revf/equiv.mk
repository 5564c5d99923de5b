# Revision F against revision E1, unit by unit at the unit's ports
#   make revf-equiv            every unit, four side by side, and the two lemmas on the top
#   make revf-equiv-negative   copies with one clock enable term dropped must each give a counterexample
#   make revf-equiv-solver-closed  u_solver and u_tuple with the solver clock stopped in reset in both revisions,
#                                  outside revf-equiv's verdict
# REVF_EQUIV_SRC is revision F's source root.
#
# Each unit's outputs must be equal on every cycle, with ID forced equal and scan_en low, except for these:
#   u_regs               solver_clk_en is compared only while rst_n is high
#   u_regs_solver_clock  revision F's solver_clk_en equals revision E1's OR !rst_n on every cycle
#   u_solver, u_tuple    the solver clock runs in revision F while rst_n is low, as in its top, and stops in revision
#                        E1 unless solver_clk_en is high. u_tuple's controls are held low in reset (tuple_controls).
#   sram_*               the wrapper issues no read while rst_n is low (reset_reads)
# The two lemmas are proved on revision F's top. An SRAM macro is its DOUT register, which loads one value that both
# revisions share on an edge with MEN high and WEN low.
#
# Revision E1's copy has the reset added to the enables of its own two gates (solver and replay engine), as revision
# F has and as the gate check does. Without it revision E1's engine registers stop while rst_n is low and revision
# F's run, so those without a reset (u_lanes.result_ex and result_wb) differ after reset. In the proof model a
# flip-flop behind a gate loads only with the gate's enable, so a register with an asynchronous reset behind a
# closed gate also keeps its old value once reset ends, where silicon gives it its reset value. Only the engine gate
# is inside a unit, and the harness's gate stands for the solver's. REVF_EQUIV_OPEN_IN_RESET= (empty) runs revision
# E1's copy as written.

REVF_EQUIV_MK := $(lastword $(MAKEFILE_LIST))
REVF_EQUIV_SRC ?= build/revf/src
REVF_EQUIV_DIR = build/revf-equiv
REVF_EQUIV_JOBS = 4

# Each dprove and pdr run has ten minutes. A unit with no answer by then fails.
REVF_EQUIV_SECONDS = 600

REVE1_EQUIV_SRC = build/reve1/src
REVF_EQUIV_OPEN_IN_RESET ?= 1
REVE1_EQUIV_RTL = $(if $(REVF_EQUIV_OPEN_IN_RESET),$(REVF_EQUIV_DIR)/reve1,$(REVE1_EQUIV_SRC)/rtl)
REVF_EQUIV_FILES = $(notdir $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Units: module, clock, harness options and defines of the claim
REVF_EQUIV_UNITS = u_regs u_regs_solver_clock u_ingress u_egress u_replay u_solver u_tuple u_apb sram_2p_1024x32 \
                   sram_1p_1024x64 sram_1p_256x64 sram_1p_1024x32 sram_1p_64x64
REVF_EQUIV_LEMMAS = reset_reads tuple_controls
REVF_EQUIV_TIE = --tie scan_en=1'b0
REVF_EQUIV_WRAPPER = $(REVF_EQUIV_TIE) --free rst_n

equiv_module_u_regs = fec_core_regs
equiv_module_u_regs_solver_clock = fec_core_regs
equiv_module_u_ingress = fec_ingress
equiv_module_u_egress = fec_egress
equiv_module_u_replay = fec_replay
equiv_module_u_solver = fec_solver
equiv_module_u_tuple = fec_tuple_gen
equiv_module_u_apb = fec_apb_regs
equiv_clock_u_apb = pclk
equiv_parameters_u_replay = WINDOW_DEPTH=15
$(foreach unit,u_regs u_regs_solver_clock u_ingress u_egress u_replay,$(eval equiv_harness_$(unit) = $(REVF_EQUIV_TIE)))

# Revision F's u_regs holds solver_clk_en high while rst_n is low
equiv_except_u_regs = solver_clk_en
equiv_defines_u_regs = SOLVER_CLOCK_IN_RESET
equiv_except_u_regs_solver_clock = solver_clk_en
equiv_defines_u_regs_solver_clock = SOLVER_CLOCK_OR_RESET

# The solver's clock comes from a gate on clk that both revisions share, and revision F's own gates in u_solver and
# u_tuple take clk (core_clk) and the solver's enable. Revision F's gate is open while rst_n is low, as in its top.
REVF_EQUIV_SOLVER_CLOCK = $(REVF_EQUIV_TIE) --tie core_clk=clk --free solver_clk_en --gate clk=solver_clk_en
equiv_harness_u_solver = $(REVF_EQUIV_SOLVER_CLOCK) --open-in-reset solver_clk_en
equiv_harness_u_tuple = $(equiv_harness_u_solver)
equiv_defines_u_tuple = TUPLE_INPUTS_IN_RESET
$(foreach unit,$(filter sram_%,$(REVF_EQUIV_UNITS)),$(eval equiv_module_$(unit) = fec_$(unit)))
$(foreach unit,$(filter sram_%,$(REVF_EQUIV_UNITS)),$(eval equiv_harness_$(unit) = $(REVF_EQUIV_WRAPPER)))
$(foreach unit,$(filter sram_1p%,$(REVF_EQUIV_UNITS)),$(eval equiv_defines_$(unit) = SRAM_1P))
$(foreach unit,$(filter sram_2p%,$(REVF_EQUIV_UNITS)),$(eval equiv_defines_$(unit) = SRAM_2P))

# Prove UNIT ($(1)) with revision F's renamed sources in $(2), into $(3)
define equiv_unit
	@PROOF_SECONDS=$(REVF_EQUIV_SECONDS) EQUIV_E1_RTL="$(REVF_EQUIV_FILES:%=$(REVE1_EQUIV_RTL)/%)" \
	  EQUIV_F_RTL="$(REVF_EQUIV_FILES:%=$(2)/%)" EQUIV_PARAMETERS="$(equiv_parameters_$(1))" \
	  EQUIV_HARNESS="$(equiv_harness_$(1))" EQUIV_DEFINES="$(equiv_defines_$(1))" EQUIV_EXCEPT="$(equiv_except_$(1))" \
	  eco/revf/equiv/prove_unit.sh $(1) $(equiv_module_$(1)) $(or $(equiv_clock_$(1)),clk) $(3)
endef

# Revision F's sources with every module renamed, to $(2)
define equiv_rename
	python3 eco/revf/equiv/rename.py $(REVF_EQUIV_FILES:%=$(1)/rtl/%) --prefix revf_ \
	  --id-from $(REVE1_EQUIV_SRC)/rtl/fec_apb_regs.sv --out $(2)
endef

.PHONY: revf-equiv revf-equiv-negative revf-equiv-sources revf-equiv-reference revf-equiv-reset-reads \
        revf-equiv-tuple-controls revf-equiv-top revf-equiv-solver-closed \
        $(REVF_EQUIV_UNITS:%=revf-equiv-%)

revf-equiv: $(REVE1_EQUIV_SRC)/design.json $(filter build/revf/src/design.json,$(REVF_EQUIV_SRC)/design.json)
	rm -f $(foreach unit,$(REVF_EQUIV_UNITS) $(REVF_EQUIV_LEMMAS),$(REVF_EQUIV_DIR)/$(unit)/verdict)
	-$(MAKE) --no-print-directory -f $(REVF_EQUIV_MK) -k -j$(REVF_EQUIV_JOBS) REVF_EQUIV_SRC=$(REVF_EQUIV_SRC) \
	  $(REVF_EQUIV_UNITS:%=revf-equiv-%) revf-equiv-reset-reads revf-equiv-tuple-controls
	@failed=0; \
	for unit in $(REVF_EQUIV_UNITS) $(REVF_EQUIV_LEMMAS); do \
	  verdict=$$(cat $(REVF_EQUIV_DIR)/$$unit/verdict 2>/dev/null) || verdict="$$unit  no verdict"; \
	  echo "$$verdict"; \
	  case "$$verdict" in "$$unit  proved"*) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	test $$failed = 0 || { echo "revf-equiv: $$failed of $(words $(REVF_EQUIV_UNITS) $(REVF_EQUIV_LEMMAS)) not proved"; exit 1; }
	@echo "revf-equiv: every unit proved"

revf-equiv-sources: revf-equiv-reference
	rm -rf $(REVF_EQUIV_DIR)/revf
	$(call equiv_rename,$(REVF_EQUIV_SRC),$(REVF_EQUIV_DIR)/revf)

revf-equiv-reference:
	$(if $(REVF_EQUIV_OPEN_IN_RESET),python3 eco/revf/equiv/open_in_reset.py \
	  $(REVF_EQUIV_FILES:%=$(REVE1_EQUIV_SRC)/rtl/%) --out $(REVF_EQUIV_DIR)/reve1,@true)

$(REVF_EQUIV_UNITS:%=revf-equiv-%): revf-equiv-%: revf-equiv-sources
	$(call equiv_unit,$*,$(REVF_EQUIV_DIR)/revf,$(REVF_EQUIV_DIR)/$*)

# Both revisions with the solver clock stopped in reset, as revision E1's top has it
equiv_module_u_solver_closed = fec_solver
equiv_module_u_tuple_closed = fec_tuple_gen
equiv_harness_u_solver_closed = $(REVF_EQUIV_SOLVER_CLOCK)
equiv_harness_u_tuple_closed = $(REVF_EQUIV_SOLVER_CLOCK)

revf-equiv-solver-closed: revf-equiv-sources
	$(MAKE) --no-print-directory -f $(REVF_EQUIV_MK) -j2 REVF_EQUIV_SRC=$(REVF_EQUIV_SRC) \
	  revf-equiv-solver-closed-u_solver revf-equiv-solver-closed-u_tuple

revf-equiv-solver-closed-%:
	$(call equiv_unit,$*_closed,$(REVF_EQUIV_DIR)/revf,$(REVF_EQUIV_DIR)/$*_closed)

# Revision F's top, for the lemmas
REVF_EQUIV_TOP = $(REVF_EQUIV_DIR)/top

revf-equiv-top:
	rm -rf $(REVF_EQUIV_TOP) && mkdir -p $(REVF_EQUIV_TOP)
	yosys -q -l $(REVF_EQUIV_TOP)/design.log -p "read_verilog -sv -lib tb/proofs/macros.sv; \
	  read_slang --ignore-assertions --ignore-timing --threads 1 --top tonlesap_fec tb/proofs/icg.sv \
	  $(REVF_EQUIV_FILES:%=$(REVF_EQUIV_SRC)/rtl/%); proc; flatten; memory_map; async2sync; opt_clean; \
	  write_json $(REVF_EQUIV_TOP)/design.json"

# The wrapper proofs assume that no SRAM read is issued while the wrapper's reset is low. In revision F's top
# every wrapper's reset is core_rst_n, and every macro enable is low while it is low, with the registers free.
REVF_EQUIV_WRAPPERS = u_rng u_peel u_dense u_sched0 u_sched1 u_bank0 u_bank1 u_bank2 u_bank3
REVF_EQUIV_ENABLES = $(foreach wrapper,$(REVF_EQUIV_WRAPPERS),$(if $(findstring bank,$(wrapper)),\
                       $(wrapper).a_men $(wrapper).b_men,$(wrapper).men))
REVF_EQUIV_READS = $(REVF_EQUIV_DIR)/reset_reads

revf-equiv-reset-reads: revf-equiv-top
	rm -rf $(REVF_EQUIV_READS) && mkdir -p $(REVF_EQUIV_READS)
	python3 tb/proofs/check.py holds $(REVF_EQUIV_READS)/low.log "reset_reads: every macro enable low in reset" -- \
	  yosys -p "read_json $(REVF_EQUIV_TOP)/design.json; sat -ignore_unknown_cells -seq 1 \
	  $(REVF_EQUIV_ENABLES:%=-prove % 1'b0) -set core_rst_n 1'b0 -verify" > $(REVF_EQUIV_READS)/check.log; \
	python3 tb/proofs/check.py holds $(REVF_EQUIV_READS)/reset.log "reset_reads: every wrapper reset is core_rst_n" -- \
	  yosys -p "read_json $(REVF_EQUIV_TOP)/design.json; sat -ignore_unknown_cells -seq 1 \
	  $(REVF_EQUIV_WRAPPERS:%=-prove %.rst_n core_rst_n) -verify" >> $(REVF_EQUIV_READS)/check.log; \
	python3 tb/proofs/check.py fails $(REVF_EQUIV_READS)/low_negative.log \
	  "reset_reads: every macro enable low out of reset" -- \
	  yosys -p "read_json $(REVF_EQUIV_TOP)/design.json; sat -ignore_unknown_cells -seq 1 \
	  $(REVF_EQUIV_ENABLES:%=-prove % 1'b0) -set core_rst_n 1'b1 -verify" >> $(REVF_EQUIV_READS)/check.log; \
	cat $(REVF_EQUIV_READS)/check.log; \
	if [ $$(grep -c '^PASS' $(REVF_EQUIV_READS)/check.log) = 3 ]; then \
	  echo "reset_reads  proved  $$(head -1 $(REVF_EQUIV_READS)/check.log)"; \
	else \
	  echo "reset_reads  not proved, see $(REVF_EQUIV_READS)/check.log"; \
	fi > $(REVF_EQUIV_READS)/verdict

# u_tuple's claim assumes that the row generator's controls are low while rst_n is low. In revision F's top they
# come from the solver and u_regs, whose reset values hold them low while core_rst_n is low.
REVF_EQUIV_TUPLE_CONTROLS = param_start row_start ldpc_start ldpc_next gray_start gray_next tbl_wr_en
REVF_EQUIV_CONTROLS = $(REVF_EQUIV_DIR)/tuple_controls

revf-equiv-tuple-controls: revf-equiv-top
	rm -rf $(REVF_EQUIV_CONTROLS) && mkdir -p $(REVF_EQUIV_CONTROLS)
	python3 tb/proofs/check.py holds $(REVF_EQUIV_CONTROLS)/low.log "tuple_controls: every control low in reset" -- \
	  yosys -p "read_json $(REVF_EQUIV_TOP)/design.json; sat -ignore_unknown_cells -seq 1 \
	  $(REVF_EQUIV_TUPLE_CONTROLS:%=-prove u_tuple.% 1'b0) -set core_rst_n 1'b0 -verify" \
	  > $(REVF_EQUIV_CONTROLS)/check.log; \
	python3 tb/proofs/check.py fails $(REVF_EQUIV_CONTROLS)/low_negative.log \
	  "tuple_controls: every control low out of reset" -- \
	  yosys -p "read_json $(REVF_EQUIV_TOP)/design.json; sat -ignore_unknown_cells -seq 1 \
	  $(REVF_EQUIV_TUPLE_CONTROLS:%=-prove u_tuple.% 1'b0) -set core_rst_n 1'b1 -verify" \
	  >> $(REVF_EQUIV_CONTROLS)/check.log; \
	cat $(REVF_EQUIV_CONTROLS)/check.log; \
	if [ $$(grep -c '^PASS' $(REVF_EQUIV_CONTROLS)/check.log) = 2 ]; then \
	  echo "tuple_controls  proved  $$(head -1 $(REVF_EQUIV_CONTROLS)/check.log)"; \
	else \
	  echo "tuple_controls  not proved, see $(REVF_EQUIV_CONTROLS)/check.log"; \
	fi > $(REVF_EQUIV_CONTROLS)/verdict

# Negative copies: the read term of a wrapper's capture gate, one load term in u_regs and one compare term of
# u_replay's schedule gate in one copy, and in a second copy the reset term of solver_clk_en, which only
# u_regs_solver_clock sees
REVF_EQUIV_NEGATIVE = $(REVF_EQUIV_DIR)/negative
REVF_EQUIV_NEGATIVE_UNITS = sram_1p_1024x32 u_regs u_replay
REVF_EQUIV_NEGATIVE_CLOCK_UNITS = u_regs_solver_clock

revf-equiv-negative: $(REVE1_EQUIV_SRC)/design.json revf-equiv-reference
	rm -rf $(REVF_EQUIV_NEGATIVE) && mkdir -p $(REVF_EQUIV_NEGATIVE)/src $(REVF_EQUIV_NEGATIVE)/src_clock
	cp -r $(REVF_EQUIV_SRC)/rtl $(REVF_EQUIV_NEGATIVE)/src/rtl
	cp -r $(REVF_EQUIV_SRC)/rtl $(REVF_EQUIV_NEGATIVE)/src_clock/rtl
	python3 tb/revc/mutate.py $(REVF_EQUIV_NEGATIVE)/src/rtl/fec_sram_1p_1024x32.sv \
	  "assign capture_clk_en = !rst_n || read_q;" "assign capture_clk_en = !rst_n;"
	python3 tb/revc/mutate.py $(REVF_EQUIV_NEGATIVE)/src/rtl/fec_core_regs.sv \
	  "|| solve_done || slice_dropped || slice_sent;" "|| solve_done || slice_sent;"
	python3 tb/revc/mutate.py $(REVF_EQUIV_NEGATIVE)/src/rtl/fec_replay.sv \
	  "|| (solver_addr != sched_wr_addr[9:0]) || (solver_data != sched_wr_data);" \
	  "|| (solver_addr != sched_wr_addr[9:0]);"
	python3 tb/revc/mutate.py $(REVF_EQUIV_NEGATIVE)/src_clock/rtl/fec_core_regs.sv \
	  "assign solver_clk_en = !rst_n || solve_prep" "assign solver_clk_en = solve_prep"
	$(call equiv_rename,$(REVF_EQUIV_NEGATIVE)/src,$(REVF_EQUIV_NEGATIVE)/revf)
	$(call equiv_rename,$(REVF_EQUIV_NEGATIVE)/src_clock,$(REVF_EQUIV_NEGATIVE)/revf_clock)
	$(MAKE) --no-print-directory -f $(REVF_EQUIV_MK) -j$(REVF_EQUIV_JOBS) REVF_EQUIV_SRC=$(REVF_EQUIV_SRC) \
	  $(REVF_EQUIV_NEGATIVE_UNITS:%=revf-equiv-negative-%) $(REVF_EQUIV_NEGATIVE_CLOCK_UNITS:%=revf-equiv-negative-clock-%)
	@for unit in $(REVF_EQUIV_NEGATIVE_UNITS) $(REVF_EQUIV_NEGATIVE_CLOCK_UNITS); do \
	  verdict=$$(cat $(REVF_EQUIV_NEGATIVE)/$$unit/verdict); \
	  case "$$verdict" in \
	    "$$unit  counterexample"*) echo "negative $$unit: caught, $$(echo "$$verdict" | sed 's/.*: Output/Output/')" ;; \
	    *) echo "negative $$unit: not caught: $$verdict"; exit 1 ;; \
	  esac; \
	done

revf-equiv-negative-clock-%:
	$(call equiv_unit,$*,$(REVF_EQUIV_NEGATIVE)/revf_clock,$(REVF_EQUIV_NEGATIVE)/$*)

revf-equiv-negative-%:
	$(call equiv_unit,$*,$(REVF_EQUIV_NEGATIVE)/revf,$(REVF_EQUIV_NEGATIVE)/$*)
