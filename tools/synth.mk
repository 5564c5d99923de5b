# Synthesis and equivalence, run from the project root by the top Makefile

SYN_TOP      ?= tonlesap_fec
SYN_DIR      ?= build/syn
SYN_NETLIST  ?= $(SYN_DIR)/$(SYN_TOP).v
SYN_STAGES   ?= $(SYN_DIR)/stages
SYN_SDC      ?= flow/constraints/tonlesap_fec_func.sdc
SYN_SDC_ALL  ?= $(wildcard flow/constraints/*.sdc)
SYN_THREADS  ?= 8

comma := ,
space := $() $()

# Sources and macros as design.json lists them
SYN_RTL    := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYN_MACROS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# Slow corner; the standard cells come first because they set the units
SYN_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SYN_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
SYN_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The platform's DONT_USE_CELLS, and the scan flops, which the scan swap after the floorplan brings in
SYN_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

.PHONY: synth-netlist equiv equiv-netlists

synth-netlist: $(SYN_NETLIST)

$(SYN_NETLIST): tools/synth.tcl design.json $(SYN_RTL) $(SYN_SDC_ALL)
	rm -rf $(SYN_STAGES)
	mkdir -p $(SYN_DIR)
	SYNTH_DIR='$(SYN_DIR)' SYNTH_TOP='$(SYN_TOP)' SYNTH_THREADS='$(SYN_THREADS)' \
	SYNTH_LIBERTY='$(SYN_LIBERTY)' SYNTH_LEF='$(SYN_LEF)' SYNTH_DONT_USE='$(SYN_DONT_USE)' \
	SYNTH_RTL='$(SYN_RTL)' SYNTH_SDC='$(SYN_SDC)' \
	gatesyn --run-record $(SYN_DIR)/run.json tools/synth.tcl > $(SYN_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYN_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYN_DIR)/synth.log
	cat $(SYN_DIR)/cells_by_unit.txt

# Equivalence of EQUIV_NETLIST with the RTL, in build/equiv/EQUIV_NAME
# eqcheck refuses a path through a link and inputs in its working folder, so it runs in the real
# folder behind build/ with its inputs one level below. Only its exit code 0 passes.
# Another RTL, such as an ECO step's patched copy, is given as SYN_RTL on the command line together with
# the SYN_STAGES of its own synthesis. Its stages must exist, since synthesis here would write them into
# SYN_DIR over those of design.json.
EQUIV_NETLIST ?= $(SYN_NETLIST)
EQUIV_NAME    ?= synth

ifneq ($(origin SYN_RTL),command line)
$(SYN_DIR)/stages: $(SYN_NETLIST) ;
endif

equiv: $(EQUIV_NETLIST) $(SYN_STAGES)
	set -e; \
	if [ "$(origin SYN_RTL)" = "command line" ] && [ "$(origin SYN_STAGES)" != "command line" ]; then \
	  echo "equiv: SYN_RTL needs SYN_STAGES of its own synthesis"; exit 1; fi; \
	dir=$$(realpath -m build)/equiv/$(EQUIV_NAME); \
	rm -rf $$dir; mkdir -p $$dir/in; \
	gatesyn ref --top $(SYN_TOP) $(addprefix --lib ,$(SYN_LIBERTY)) --remove-port scan_out \
	  --findings $$dir/in/ref.found -o $$dir/in/ref.v $(SYN_RTL) > $$dir/ref.log 2>&1 \
	  || { tail -20 $$dir/ref.log; exit 1; }; \
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $$dir/in/netlist.v --top $(SYN_TOP) --remove-port scan_out; \
	cp -r $(SYN_STAGES) $$dir/in/stages; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(SYN_TOP)'"; \
	  echo "verilog_design2_top: '$(SYN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYN_LIBERTY),'$(lib)'))]"; \
	  cat tools/eqcheck_job.yaml; } > $$dir/job.yaml; \
	cd $$dir; \
	status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E 'Verdict' eqcheck.log; \
	exit $$status

# Equivalence of two netlists, EQUIV_NETLIST against EQUIV_GOLDEN, in build/equiv/EQUIV_NAME: an ECO step's final
# netlist against the synthesis of its patched RTL, whose proof against that RTL is the equiv target. The golden
# has no boxes of its own, so the list is empty.
EQUIV_GOLDEN ?= $(SYN_NETLIST)

equiv-netlists: $(EQUIV_NETLIST) $(EQUIV_GOLDEN)
	set -e; \
	dir=$$(realpath -m build)/equiv/$(EQUIV_NAME); \
	rm -rf $$dir; mkdir -p $$dir/in; \
	python3 tools/equiv_netlist.py $(EQUIV_GOLDEN) $$dir/in/golden.v --top $(SYN_TOP) --remove-port scan_out; \
	python3 tools/equiv_netlist.py $(EQUIV_NETLIST) $$dir/in/netlist.v --top $(SYN_TOP) --remove-port scan_out; \
	: > $$dir/in/none.boxes; \
	{ echo "input_paths:"; \
	  echo "  - ['in/golden.v', 'in/none.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/none.boxes']"; \
	  echo "verilog_design1_top: '$(SYN_TOP)'"; \
	  echo "verilog_design2_top: '$(SYN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SYN_LIBERTY),'$(lib)'))]"; \
	  grep -v '^hints:' tools/eqcheck_job.yaml; } > $$dir/job.yaml; \
	cd $$dir; \
	status=0; eqcheck --config job.yaml > eqcheck.log 2>&1 || status=$$?; \
	grep -E 'Verdict' eqcheck.log; \
	exit $$status

# The tools of this folder are on the PATH
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr eqcheck; do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
