# Power of a signed-off layout by group, unit and clock gate, from its sign-off folder and final netlist

# The own checks define LEVEL empty, so its default is set here and not with ?=
POWER_LEVEL = $(or $(LEVEL),reve)
POWER_SIGNOFF_DIR ?= build/signoff/$(POWER_LEVEL)
POWER_NETLIST ?= build/$(POWER_LEVEL)/final/tonlesap_fec.v
POWER_DIR ?= build/power/$(POWER_LEVEL)
POWER_INSTANCES = $(POWER_SIGNOFF_DIR)/power/instances.tsv
POWER_ACTIVITY = $(POWER_SIGNOFF_DIR)/activity/activity.tcl
power_breakdown = python3 flow/power_breakdown.py --instances $(1) --activity $(2) \
  --report $(POWER_SIGNOFF_DIR)/report.json --netlist $(POWER_NETLIST) \
  --macro-liberty $(wildcard $(POWER_SIGNOFF_DIR)/power/macro*.lib) --out $(3)

.PHONY: power-breakdown power-breakdown-negative power-split power-split-negative

# Each revision's flops are compared with those of the revision it follows, from that one's breakdown
power_reference_revf = reve
POWER_REFERENCE ?= $(if $(power_reference_$(POWER_LEVEL)),build/power/$(power_reference_$(POWER_LEVEL))/flops.tsv)

# The power plan's groups, by which those flops are also summed
power_plan_groups_revf = eco/revf/groups.json
POWER_PLAN_GROUPS ?= $(if $(POWER_REFERENCE),$(power_plan_groups_$(POWER_LEVEL)))

# The inputs are no prerequisites: a rule that makes the final netlist would rebuild the layout
power-breakdown:
	mkdir -p $(POWER_DIR)
	$(call power_breakdown,$(POWER_INSTANCES),$(POWER_ACTIVITY),$(POWER_DIR)/breakdown.txt) \
	  --flops $(POWER_DIR)/flops.tsv $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) \
	  $(if $(POWER_PLAN_GROUPS),--plan-groups $(POWER_PLAN_GROUPS))

# The breakdown must fail on a table cut inside a line, a table without its last 1,000 lines, a table with one
# clock gate's power ten times over, an activity file cut inside a line, a reference flop table cut inside a line
# and plan groups with a register pattern that matches no flop
POWER_NEGATIVE = $(POWER_DIR)/negative

# A case of the table $(1) and activity $(2) that must fail with the message $(3), its output named $(4), with
# further options $(5)
define power_negative
	if $(call power_breakdown,$(1),$(2),$(POWER_NEGATIVE)/$(4).txt) $(5) > $(POWER_NEGATIVE)/$(4).log 2>&1; then \
	  echo "the power breakdown passed $(1) with $(2)"; exit 1; fi
	grep -q 'FAIL: .*$(3)' $(POWER_NEGATIVE)/$(4).log \
	  || { echo "the power breakdown failed on $(4), but not with '$(3)'"; cat $(POWER_NEGATIVE)/$(4).log; exit 1; }
	cat $(POWER_NEGATIVE)/$(4).log
endef

power-breakdown-negative:
	rm -rf $(POWER_NEGATIVE)
	mkdir -p $(POWER_NEGATIVE)
	head -c $$(( $$(stat -c %s $(POWER_INSTANCES)) / 2 )) $(POWER_INSTANCES) > $(POWER_NEGATIVE)/cut.tsv
	$(call power_negative,$(POWER_NEGATIVE)/cut.tsv,$(POWER_ACTIVITY),cut.tsv:[0-9]*: cannot parse,cut-table)
	head -n -1000 $(POWER_INSTANCES) > $(POWER_NEGATIVE)/lines.tsv
	$(call power_negative,$(POWER_NEGATIVE)/lines.tsv,$(POWER_ACTIVITY),are not in the power table,lines-table)
	awk -F'\t' -v OFS='\t' -v OFMT='%.17g' -v CONVFMT='%.17g' \
	  '$$1 == "u_cg_solver.u_icg" { for (i = 3; i <= 6; i++) $$i = $$i * 10 } 1' $(POWER_INSTANCES) \
	  > $(POWER_NEGATIVE)/raised.tsv
	$(call power_negative,$(POWER_NEGATIVE)/raised.tsv,$(POWER_ACTIVITY),power_mw adds to,raised-table)
	head -c $$(( $$(stat -c %s $(POWER_ACTIVITY)) / 2 )) $(POWER_ACTIVITY) > $(POWER_NEGATIVE)/cut.tcl
	$(call power_negative,$(POWER_INSTANCES),$(POWER_NEGATIVE)/cut.tcl,cut.tcl:[0-9]*: cannot parse,cut-activity)
	$(if $(POWER_REFERENCE),head -c $$(( $$(stat -c %s $(POWER_REFERENCE)) / 2 )) $(POWER_REFERENCE) \
	  > $(POWER_NEGATIVE)/cut-flops.tsv)
	$(if $(POWER_REFERENCE),$(call power_negative,$(POWER_INSTANCES),$(POWER_ACTIVITY),cut-flops.tsv:[0-9]*: \
	  cannot parse,cut-reference,--reference $(POWER_NEGATIVE)/cut-flops.tsv))
	test -z '$(POWER_PLAN_GROUPS)' || sed '0,/"select": \[/s//&"no_such_register", /' $(POWER_PLAN_GROUPS) \
	  > $(POWER_NEGATIVE)/groups.json
	$(if $(POWER_PLAN_GROUPS),$(call power_negative,$(POWER_INSTANCES),$(POWER_ACTIVITY),no flop matches \
	  no_such_register,unmatched-group,--reference $(POWER_REFERENCE) --plan-groups $(POWER_NEGATIVE)/groups.json))
	@echo "power-breakdown fails on a cut or raised power table and on a cut activity file"
	$(if $(POWER_REFERENCE),@echo "and on a cut reference flop table")
	$(if $(POWER_PLAN_GROUPS),@echo "and on a plan group that matches no flop")

# Register power split and SRAM enable states, by the timer on the power check's own inputs
POWER_CORNER = typ_1p20V_25C
POWER_DEF ?= build/$(POWER_LEVEL)/final/tonlesap_fec.def
POWER_SPEF = $(POWER_SIGNOFF_DIR)/parasitics/$(POWER_CORNER).spef
POWER_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
  $(sort $(wildcard $(POWER_SIGNOFF_DIR)/power/macro*.lib))
POWER_PORTS = $(POWER_SIGNOFF_DIR)/power/ports.sdc
POWER_SPLIT_SECTIONS = 'Total ' 'SRAM macros (mW)' 'Registers (mW)' 'Clock pin ' 'Data side ' 'PASS: '
signoff_figure = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))[sys.argv[2]][sys.argv[3]])' \
  $(POWER_SIGNOFF_DIR)/report.json
power_total = $(signoff_figure) figures power_mw

# The power check's inputs $(2) and $(3) against those of the split; $(1) is the DEF, $(4) the split's output
define power_split
	for input in $(2) $(3) $(POWER_ACTIVITY); do \
	  grep -qF "\"$$(realpath $$input)\"" $(POWER_SIGNOFF_DIR)/power/power.tcl \
	    || { echo "the power check did not read $$input"; exit 1; }; done
	test $$(grep -o '\.lib"' $(POWER_SIGNOFF_DIR)/power/power.tcl | wc -l) -eq $(words $(3)) \
	  || { echo "the power check read other Liberty files than $(3)"; exit 1; }
	digest=$$($(signoff_figure) inputs $(1)) && test "$$digest" = "$$(sha256sum < $(1) | cut -d' ' -f1)" \
	  || { echo "$(1) is not the DEF that was signed off"; exit 1; }
	rm -f $(4)
	total=$$($(power_total)) && \
	POWER_LEFS='$(LEFS)' POWER_LIBERTY='$(3)' POWER_DEF=$(1) POWER_SPEF=$(2) POWER_PORTS=$(POWER_PORTS) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_CORNER=$(POWER_CORNER) POWER_TOTAL_MW=$$total POWER_SPLIT=$(4) \
	  openroad -no_init -threads 2 -exit flow/power_split.tcl > $(4:.txt=.log) 2>&1 \
	  || { grep -m1 '^Error' $(4:.txt=.log); exit 1; }
	$(call power_split_sections,$(4))
endef

power_split_sections = for section in $(POWER_SPLIT_SECTIONS); do \
	  grep -q "^$$section" $(1) || { echo "$(1) has no line '$$section'"; exit 1; }; done

# The inputs are no prerequisites: a rule that makes the final DEF would rebuild the layout
power-split:
	mkdir -p $(POWER_DIR)
	$(call power_split,$(POWER_DEF),$(POWER_SPEF),$(POWER_LIBERTY),$(POWER_DIR)/split.txt)
	cat $(POWER_DIR)/split.txt

# The split must fail on the sign-off's slow parasitics, on a DEF other than the one signed off, on a total that
# is off, on a pass that moves the rest of the design and on a report without its sections
POWER_SPLIT_NEGATIVE = $(POWER_DIR)/split-negative

# A case that must fail with the message $(1), run as the make command $(2), its output named $(3)
define power_split_negative
	if $(2) > $(POWER_SPLIT_NEGATIVE)/$(3).out 2>&1; then echo "the power split passed $(3)"; exit 1; fi
	grep -q '$(1)' $(POWER_SPLIT_NEGATIVE)/$(3).out \
	  || { echo "the power split failed on $(3), but not with '$(1)'"; cat $(POWER_SPLIT_NEGATIVE)/$(3).out; exit 1; }
	grep -m1 '$(1)' $(POWER_SPLIT_NEGATIVE)/$(3).out
endef

power-split-negative:
	test -f $(POWER_DIR)/split.txt || { echo "power-split has not been run"; exit 1; }
	rm -rf $(POWER_SPLIT_NEGATIVE)
	mkdir -p $(POWER_SPLIT_NEGATIVE)
	$(call power_split_negative,the power check did not read,\
	  $(MAKE) -s power-split POWER_SPEF=$(POWER_SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef \
	  POWER_DIR=$(POWER_SPLIT_NEGATIVE),slow-spef)
	$(call power_split_negative,is not the DEF that was signed off,\
	  $(MAKE) -s power-split POWER_DEF=$(POWER_SIGNOFF_DIR)/layout/final.def \
	  POWER_DIR=$(POWER_SPLIT_NEGATIVE),other-def)
	$(call power_split_negative,off the sign-off,\
	  $(MAKE) -s power-split power_total="echo 21.0" \
	  POWER_DIR=$(POWER_SPLIT_NEGATIVE),total-off)
	$(call power_split_negative,moved the rest of the design,\
	  POWER_REST_TOLERANCE_MW=-1 $(MAKE) -s power-split \
	  POWER_DIR=$(POWER_SPLIT_NEGATIVE),rest-moved)
	grep -v '^SRAM macros' $(POWER_DIR)/split.txt > $(POWER_SPLIT_NEGATIVE)/cut.txt
	$(call power_split_negative,has no line,( $(call power_split_sections,$(POWER_SPLIT_NEGATIVE)/cut.txt) ),cut-report)
	@echo "power-split fails on other inputs than the power check's, on a total that is off, on a pass that moves"
	@echo "the rest of the design and on a report without its sections"

# Streaming activity: one K solved once, then its slices back to back (the bench's first interval case, K = 256,
# NR = 64, 10 slices). The level's sign-off configuration is copied with this run as its power workload, and the
# power check alone runs on it. The figure is reported beside the sign-off's, and no limit applies to it.
POWER_CONFIG ?= signoff/tonlesap_fec_$(POWER_LEVEL).toml
POWER_STREAM_WORKLOAD = +test=workload +eco1 +k=256
POWER_STREAM = $(POWER_DIR)/stream

.PHONY: power-stream

power-stream:
	mkdir -p $(POWER_DIR)
	awk -v workload='$(POWER_STREAM_WORKLOAD)' \
	  'BEGIN { print "# Written by make power-stream from $(POWER_CONFIG), with the streaming workload" } \
	   /^\[/ { section = $$0 } \
	   section == "[power]" && /^workload *=/ { print "workload = \"" workload "\""; replaced++; next } \
	   { print } \
	   END { if (replaced != 1) { print "no workload in [power] of $(POWER_CONFIG)" > "/dev/stderr"; exit 1 } }' \
	  $(POWER_CONFIG) > $(POWER_STREAM).toml
	flow/ci/signoff_run.sh $(POWER_STREAM).toml --only power -j 4 --out $(POWER_STREAM) > $(POWER_STREAM).log 2>&1 \
	  || { tail -20 $(POWER_STREAM).log; exit 1; }
	tail -4 $(POWER_STREAM).log
	python3 -c 'import json, sys; print("streaming power_mw", json.load(open(sys.argv[1]))["figures"]["power_mw"])' \
	  $(POWER_STREAM)/report.json
