# Revision F's clock gates against revision E1's registers, in every bench run
#   make revf-gate-check            the gate table of revision F's sources, the checker built from it and the bench
#                                   with revision E1's design beside revision F's, every run from power-on
#   make revf-gate-check-negative   the same check on copies with one enable term dropped, each of which must fail,
#                                   and the sign-off bench, which must fail too (config_errors, on the reset
#                                   assertion, without the u_regs reset term) except on the capture gate without its
#                                   reset term, whose registers have no reset
#   make revf-gate-activity         mutants that hold an enable high, each caught by its gate-activity assertion
# REVF_GATES_SRC names the revision F sources to check, build/revf/src unless given.
# Revision E1's copy has the reset added to the enables of its own two gates (solver and replay engine), as
# revision F has. The simulator starts the reset synchronizers low and never lowers them, so without it a
# register with an asynchronous reset behind those gates keeps the simulator's start value in revision E1 until
# its first edge, where silicon and revision F give it its reset value: u_replay.u_issue.oldest_banks then reads
# 0000 in revision E1 and 0001 in revision F from 13.89 ns on, and the lockstep check stops every run there.
# REVF_GATES_OPEN_IN_RESET= (empty) runs revision E1's copy as written.

REVF_GATES_MK := $(lastword $(MAKEFILE_LIST))
SIGNOFF_RUN ?= flow/ci/signoff_run.sh
REVF_GATES_SRC ?= build/revf/src
REVF_GATES_REFERENCE ?= build/reve1/src
REVF_GATES_OUT ?= build/revf-gates/check
REVF_GATES_NEGATIVE ?= build/revf-gates/negative
REVF_GATES_MUTANTS ?= capture-term capture-reset regs-term regs-reset
REVF_GATES_REGS_TERM ?= 1
REVF_GATES_OPEN_IN_RESET ?= 1
REVF_GATES_ONLY ?=
REVF_GATES_PDK ?= $(or $(PDK_ROOT),/opt/pdk)/ihp-sg13g2/libs.ref
REVF_GATES_BENCH = $(firstword $(wildcard $(REVF_GATES_SRC)/design.json) $(REVF_GATES_REFERENCE)/design.json)

# Kit models: the design's SRAM macros with their behavioral cores, and the standard cells with their primitives
REVF_GATES_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVF_GATES_REFERENCE)/design.json"))["macros"]))')
REVF_GATES_MODELS = $(REVF_GATES_MACROS:%=$(REVF_GATES_PDK)/sg13g2_sram/verilog/%.v) \
  $(REVF_GATES_PDK)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(REVF_GATES_PDK)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(REVF_GATES_PDK)/sg13g2_stdcell/verilog/sg13g2_udp.v $(REVF_GATES_PDK)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The sign-off bench's simulator options
REVF_GATES_VERILATOR = verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --x-initial unique \
  --x-assign unique --output-groups 4 --output-split-cfuncs 1000

.PHONY: revf-gate-check revf-gate-check-negative revf-gate-activity

# The sources are copied first, so that the table and the bench see the same text
revf-gate-check: $(REVF_GATES_REFERENCE)/design.json
	test -f $(REVF_GATES_SRC)/rtl/tonlesap_fec.sv
	rm -rf $(REVF_GATES_OUT)
	mkdir -p $(REVF_GATES_OUT)/src $(REVF_GATES_OUT)/harness
	cp -r $(REVF_GATES_SRC)/rtl $(REVF_GATES_SRC)/tb $(REVF_GATES_OUT)/src/
	python3 eco/revf/gates/gate_table.py --root $(REVF_GATES_OUT)/src --reference $(REVF_GATES_REFERENCE) \
	  --out $(REVF_GATES_OUT)/table > $(REVF_GATES_OUT)/table.log 2>&1 || { cat $(REVF_GATES_OUT)/table.log; exit 1; }
	python3 eco/revf/gates/make_checker.py $(REVF_GATES_OUT)/table/gate_table.json \
	  --out $(REVF_GATES_OUT)/harness/revf_gate_checker.sv
	python3 eco/revf/gates/rename_modules.py --root $(REVF_GATES_REFERENCE) --suffix _e1 \
	  --out $(REVF_GATES_OUT)/harness/reve1 $(if $(REVF_GATES_OPEN_IN_RESET),--open-in-reset)
	$(REVF_GATES_VERILATOR) --Mdir $(REVF_GATES_OUT)/harness/obj --prefix Vharness --top-module revf_gate_harness \
	  -o harness -I$(REVF_GATES_OUT)/src/tb -I$(REVF_GATES_OUT)/src/rtl -I$(CURDIR) $(REVF_GATES_MODELS) \
	  $$(cat $(REVF_GATES_OUT)/table/revf_files.txt) $(REVF_GATES_OUT)/src/tb/tonlesap_fec_tb.sv \
	  $$(cat $(REVF_GATES_OUT)/harness/reve1/files.txt) $(REVF_GATES_OUT)/harness/revf_gate_checker.sv \
	  eco/revf/gates/harness.sv > $(REVF_GATES_OUT)/harness/verilate.log 2>&1 \
	  || { grep -v SPECIFYIGN $(REVF_GATES_OUT)/harness/verilate.log | tail -20; exit 1; }
	$(MAKE) -s -C $(REVF_GATES_OUT)/harness/obj -f Vharness.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	  > $(REVF_GATES_OUT)/harness/build.log 2>&1 || { tail -20 $(REVF_GATES_OUT)/harness/build.log; exit 1; }
	python3 eco/revf/gates/run_bench.py --binary $(REVF_GATES_OUT)/harness/obj/harness --design $(REVF_GATES_BENCH) \
	  --table $(REVF_GATES_OUT)/table/gate_table.json --out $(REVF_GATES_OUT)/runs \
	  $(if $(REVF_GATES_ONLY),--only '$(REVF_GATES_ONLY)')

# Each mutant must fail, and on the check named for it: a dropped load term on a miss of the gate checker, a
# dropped reset term on the RTL's own reset assertion of the gate or, for the registers, on a failed bench run
revf-gate-check-negative: $(REVF_GATES_REFERENCE)/design.json
	rm -rf $(REVF_GATES_NEGATIVE)
	for mutant in $(REVF_GATES_MUTANTS); do \
	  case $$mutant in \
	    capture-term) file=fec_sram_1p_1024x64.sv; term=1; caught='GATE MISS' ;; \
	    capture-reset) file=fec_sram_1p_1024x64.sv; term=reset; caught='Assertion failed in .*bench\.dut\.u_sched[01]:' ;; \
	    regs-term) file=fec_core_regs.sv; term=$(REVF_GATES_REGS_TERM); caught='GATE MISS' ;; \
	    regs-reset) file=fec_core_regs.sv; term=reset; caught='Assertion failed in .*bench\.dut\.u_regs:\|GATE MISS\|^BENCH FAIL' ;; \
	    *) echo "$$mutant: unknown mutant"; exit 1 ;; \
	  esac; \
	  out=$(REVF_GATES_NEGATIVE)/$$mutant; \
	  mkdir -p $$out/src && cp -r $(REVF_GATES_SRC)/rtl $(REVF_GATES_SRC)/tb $$out/src/ || exit 1; \
	  python3 eco/revf/gates/drop_term.py $$out/src/rtl/$$file --term $$term || exit 1; \
	  if $(MAKE) --no-print-directory -f $(REVF_GATES_MK) revf-gate-check REVF_GATES_SRC=$$out/src \
	       REVF_GATES_REFERENCE=$(REVF_GATES_REFERENCE) REVF_GATES_OUT=$$out/check \
	       REVF_GATES_OPEN_IN_RESET=$(REVF_GATES_OPEN_IN_RESET) > $$out/check.log 2>&1; then \
	    echo "$$mutant: the gate check passed on the mutant"; exit 1; \
	  fi; \
	  grep -q 'runs passed' $$out/check.log || { echo "$$mutant: the check stopped before the bench"; exit 1; }; \
	  runs=$$(grep -l "$$caught" $$out/check/runs/run.*.log | sed 's|.*/run\.\(.*\)\.log$$|\1|' | tr '\n' ' '); \
	  test -n "$$runs" || { echo "$$mutant: failed, but not on '$$caught'"; exit 1; }; \
	  echo "$$mutant: $$(grep 'runs passed' $$out/check.log); caught by '$$caught' in $$runs"; \
	  grep -h -m1 "$$caught" $$out/check/runs/run.*.log | head -1; \
	  test $$mutant = capture-reset && continue; \
	  python3 eco/design_copy.py --root $$out/src --output $$out/src/design.json --clk-period-ns 9.259 \
	    --flow-config flow/config_revf.mk --flow-sdc flow/constraints/tonlesap_fec_revc_func.sdc || exit 1; \
	  sed -e "s|^design = .*|design = \"$$out/src/design.json\"|" signoff/tonlesap_fec_revf.toml > $$out/bench.toml; \
	  $(SIGNOFF_RUN) $$out/bench.toml --only bench --out $$out/bench > $$out/bench.log 2>&1; \
	  grep -q '^FAIL  bench' $$out/bench.log || { echo "$$mutant: the sign-off bench passed on the mutant"; exit 1; }; \
	  if test $$mutant = regs-reset; then grep -q '^BENCH FAIL\|%Error' $$out/bench/bench/run.test=config_errors.log \
	    || { echo "regs-reset: config_errors passed"; exit 1; }; fi; \
	  echo "$$mutant: the sign-off bench fails too: $$(grep '^FAIL  bench' $$out/bench.log)"; \
	done

# Mutants that only hold an enable high, each run in one bench test with revision F's assertions active. Every
# one must fail on the gate-activity assertion that activity.py names for it, and the unmutated copy must pass
# every run without a failed assertion. The mutant's test is run again with ten errors allowed, because the
# lockstep check can stop the run in the same time step as the assertion.
REVF_ACTIVITY_SRC ?= $(REVF_GATES_SRC)
REVF_ACTIVITY_OUT ?= build/revf-mutants/activity
REVF_ACTIVITY_MUTANTS ?= 19 21 100
REVF_ACTIVITY_TEST ?= +test=small_blocks

revf-gate-activity: $(REVF_GATES_REFERENCE)/design.json
	rm -rf $(REVF_ACTIVITY_OUT)
	mkdir -p $(REVF_ACTIVITY_OUT)
	$(MAKE) --no-print-directory -f $(REVF_GATES_MK) revf-gate-check REVF_GATES_SRC=$(REVF_ACTIVITY_SRC) \
	  REVF_GATES_REFERENCE=$(REVF_GATES_REFERENCE) REVF_GATES_OUT=$(REVF_ACTIVITY_OUT)/unmutated \
	  REVF_GATES_OPEN_IN_RESET=1 > $(REVF_ACTIVITY_OUT)/unmutated.log 2>&1 \
	  || { tail -20 $(REVF_ACTIVITY_OUT)/unmutated.log; echo "unmutated: the gate check failed"; exit 1; }
	! grep -l 'Assertion failed' $(REVF_ACTIVITY_OUT)/unmutated/runs/run.*.log
	echo "unmutated: $$(grep 'runs passed' $(REVF_ACTIVITY_OUT)/unmutated.log)"
	for mutant in $(REVF_ACTIVITY_MUTANTS); do \
	  out=$(REVF_ACTIVITY_OUT)/$$mutant; \
	  mkdir -p $$out/src && cp -r $(REVF_ACTIVITY_SRC)/rtl $(REVF_ACTIVITY_SRC)/tb $$out/src/ || exit 1; \
	  python3 eco/revf/gates/activity.py apply --mutant $$mutant --root $$out/src || exit 1; \
	  if $(MAKE) --no-print-directory -f $(REVF_GATES_MK) revf-gate-check REVF_GATES_SRC=$$out/src \
	       REVF_GATES_REFERENCE=$(REVF_GATES_REFERENCE) REVF_GATES_OUT=$$out/check REVF_GATES_OPEN_IN_RESET=1 \
	       REVF_GATES_ONLY='$(REVF_ACTIVITY_TEST)' > $$out/check.log 2>&1; then \
	    echo "mutant $$mutant: the bench passed on the mutant"; exit 1; \
	  fi; \
	  grep -q 'runs passed' $$out/check.log || { echo "mutant $$mutant: the check stopped before the bench"; exit 1; }; \
	  prlimit --fsize=50000000 --core=0 $$out/check/harness/obj/harness +verilator+seed+1 \
	    +verilator+error+limit+10 $(REVF_ACTIVITY_TEST) +period_ns=9.259 > $$out/activity.log 2>&1 \
	    && { echo "mutant $$mutant: the run passed"; exit 1; }; \
	  python3 eco/revf/gates/activity.py judge --mutant $$mutant --root $$out/src --log $$out/activity.log \
	    || exit 1; \
	done
