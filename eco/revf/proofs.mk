# Proofs that revision F's surviving mutants change no output, with the proof scripts of tb/proofs
#   make -f eco/revf/proofs.mk revf-proofs    port_busy (mutant 0), solve_result (105), dense_row (31) and
#                                             fetch_return (110)

REVF_PROOF_SRC ?= build/revf/src
REVF_PROOF_DIR ?= build/revf-mutants/proofs
REVF_PROOF_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVF_PROOF_SRC)/design.json"))["files"]))')
REVF_SOLVER = $(REVF_PROOF_SRC)/rtl/fec_solver.sv

PROOF_SLANG = read_slang --ignore-assertions --ignore-timing
PROOF_CHECK = python3 tb/proofs/check.py
PROOF_YOSYS = yosys -q -w 'like .anyseq'
PROOF_AIG = async2sync; memory_map; opt -fast -nosdff -nodffe; dffunmap; techmap; opt -fast -nosdff -nodffe; \
            dffunmap; setundef -zero -init; aigmap; opt_clean

# The solver's own gates cascade below its clock: each passes clk's edges while solver_clk_en and its own
# enable are high. The pair's flip-flops behind them move onto clk with their unit enables, which is the
# solver's behaviour in function mode (scan_en low).
REVF_SOLVER_GATES = $(shell grep -o 'fec_clock_gate u_cg_[a-z_]*' $(REVF_SOLVER) | sed 's/.*u_cg_//')
REVF_SOLVER_ENABLES = $(foreach copy,u_a u_b,$(foreach gate,$(REVF_SOLVER_GATES),$(copy).$(gate)_clk:$(copy).$(gate)_clk_en))
REVF_SOLVER_RTL = $(REVF_PROOF_SRC)/rtl/fec_clock_gate.sv tb/proofs/icg.sv

.PHONY: revf-proofs revf-proof-port-busy revf-proof-solve-result revf-proof-dense-row revf-proof-fetch-return

revf-proofs: revf-proof-port-busy revf-proof-solve-result revf-proof-dense-row revf-proof-fetch-return
	@echo "revision F mutant proofs passed"

# The structural proof of tb/proofs holds unchanged: port_busy stays on clk, which runs in reset
revf-proof-port-busy:
	$(MAKE) --no-print-directory -f tb/proofs/proofs.mk proof-port-busy PROOF_DIR=$(REVF_PROOF_DIR) \
	  PROOF_RTL="$(REVF_PROOF_RTL)"

# Miter of the solver and its mutant $(1) in $(2)/fec_solver_m.sv, with registers $(3) left to claim $(4)
define revf_solver_pair
	$(PROOF_YOSYS) -l $(2)/solver.log -p "$(PROOF_SLANG) --top fec_solver $(REVF_SOLVER_RTL) $(REVF_SOLVER); \
	  proc; flatten; memory_map; opt_clean; write_json $(2)/solver.json"
	python3 tb/proofs/miter.py $(2)/solver.json --top fec_solver --original fec_solver --mutant fec_solver_m \
	  $(foreach name,$(3),--except $(name)) --claim $(4) --out $(2)/miter.sv
	for variant in miter miter_negative; do \
	  $(PROOF_YOSYS) -l $(2)/$$variant.front.log -p "$(PROOF_SLANG) $$(test $$variant = miter || echo -D NEGATIVE) \
	    --top miter $(REVF_SOLVER_RTL) $(REVF_SOLVER) $(2)/fec_solver_m.sv $(2)/miter.sv; proc; flatten; \
	    memory_map; opt_clean; write_json $(2)/$$variant.front.json" || exit 1; \
	  python3 tb/proofs/to_enable.py $(2)/$$variant.front.json $(2)/$$variant.json clk $(REVF_SOLVER_ENABLES) \
	    || exit 1; \
	  $(PROOF_YOSYS) -l $(2)/$$variant.aig.log -p "read_json $(2)/$$variant.json; $(PROOF_AIG); \
	    write_aiger -zinit $(2)/$$variant.aig" || exit 1; \
	done
endef

# Mutant 105: solve_start held at 1 in the S_IDLE branch that clears solve_result, as in revision E1
SOLVE_RESULT = $(REVF_PROOF_DIR)/solve_result

revf-proof-solve-result:
	rm -rf $(SOLVE_RESULT) && mkdir -p $(SOLVE_RESULT)
	python3 tb/proofs/mutate.py $(REVF_SOLVER) $(SOLVE_RESULT)/fec_solver_m.sv --module fec_solver_m \
	  --line 480 --expect 'S_IDLE: begin' --insert "solve_result <= 2'd0;"
	$(call revf_solver_pair,105,$(SOLVE_RESULT),solve_result,tb/proofs/solve_result.svh)
	$(PROOF_CHECK) holds $(SOLVE_RESULT)/pdr.log "solve_result: pair never differs, pdr" -- \
	  yosys-abc -c "read_aiger $(SOLVE_RESULT)/miter.aig; pdr"
	$(PROOF_CHECK) fails $(SOLVE_RESULT)/negative.log "solve_result: solver never leaves S_IDLE" -- \
	  yosys-abc -c "read_aiger $(SOLVE_RESULT)/miter_negative.aig; pdr"

# Mutant 31: the last row of S_TAIL_DENSE compared with base_q - 0, so dense_row steps once more
DENSE_ROW = $(REVF_PROOF_DIR)/dense_row

revf-proof-dense-row:
	rm -rf $(DENSE_ROW) && mkdir -p $(DENSE_ROW)
	cp $(REVF_SOLVER) $(DENSE_ROW)/fec_solver_m.sv
	python3 tb/revc/mutate.py $(DENSE_ROW)/fec_solver_m.sv "module fec_solver #(" "module fec_solver_m #("
	python3 tb/revc/mutate.py $(DENSE_ROW)/fec_solver_m.sv "if (dense_row != base_q[5:0] - 6'd1) begin" \
	  "if (dense_row != base_q[5:0] - 6'd0) begin"
	$(call revf_solver_pair,31,$(DENSE_ROW),dense_row,eco/revf/proofs/dense_row.svh)
	$(PROOF_CHECK) holds $(DENSE_ROW)/pdr.log "dense_row: pair never differs where it is read, pdr" -- \
	  yosys-abc -c "read_aiger $(DENSE_ROW)/miter.aig; pdr"
	$(PROOF_CHECK) fails $(DENSE_ROW)/negative.log "dense_row: the pair's dense_row always equal" -- \
	  yosys-abc -c "read_aiger $(DENSE_ROW)/miter_negative.aig; pdr"

# Mutant 110: bit 2 of fetch_return held at 0 after the branch in S_CODE_NEXT, as mutant 102 of revision E1. The
# state codes are revision E1's, so its claim, carried in revision F's sources, holds as it stands.
FETCH_RETURN = $(REVF_PROOF_DIR)/fetch_return

revf-proof-fetch-return:
	rm -rf $(FETCH_RETURN) && mkdir -p $(FETCH_RETURN)
	python3 tb/proofs/mutate.py $(REVF_SOLVER) $(FETCH_RETURN)/fec_solver_m.sv --module fec_solver_m \
	  --line 828 --expect 'S_CODE_NEXT: begin' \
	  --insert "fetch_return <= state_t'({fetch_return[6:3], 1'b0, fetch_return[1:0]});"
	$(call revf_solver_pair,110,$(FETCH_RETURN),fetch_return,$(REVF_PROOF_SRC)/tb/proofs/fetch_return.svh)
	$(PROOF_CHECK) holds $(FETCH_RETURN)/pdr.log "fetch_return: pair never differs, pdr" -- \
	  yosys-abc -c "read_aiger $(FETCH_RETURN)/miter.aig; pdr"
	$(PROOF_CHECK) holds $(FETCH_RETURN)/base_bmc.log "fetch_return: pair equal in the first two frames" -- \
	  yosys-abc -c "read_aiger $(FETCH_RETURN)/miter.aig; bmc3 -F 2"
	$(PROOF_CHECK) holds $(FETCH_RETURN)/induction.log "fetch_return: invariant inductive" -- \
	  yosys-abc -c "read_aiger $(FETCH_RETURN)/miter.aig; ind -F 2"
	$(PROOF_CHECK) fails $(FETCH_RETURN)/negative.log "fetch_return: no column fetch ever" -- \
	  yosys-abc -c "read_aiger $(FETCH_RETURN)/miter_negative.aig; pdr"
