# Revision F power plan: register activity of the workload on revision E1's RTL and the clock-gating forecast
#   make revf-power-plan           plan.txt and plan.rst in build/revf-plan
#   make revf-power-plan-negative  the plan must stop on a group that names a register the RTL lacks

REVF_PLAN ?= build/revf-plan

.PHONY: revf-power-plan revf-power-plan-negative

revf-power-plan: build/reve1/src/design.json
	python3 eco/revf/power_plan.py --src build/reve1/src --out $(REVF_PLAN)

# The negative groups are written into the build folder, so the plan's own groups stay untouched
revf-power-plan-negative: build/reve1/src/design.json
	mkdir -p $(REVF_PLAN)/negative
	python3 -c 'import json, sys; groups = json.load(open("eco/revf/groups.json")); \
	  groups["groups"][4]["select"].append("u_bank0.c_rdata"); \
	  json.dump(groups, open(sys.argv[1], "w"), indent=2)' $(REVF_PLAN)/negative/groups.json
	if python3 eco/revf/power_plan.py --src build/reve1/src --out $(REVF_PLAN)/negative \
	    --groups $(REVF_PLAN)/negative/groups.json > $(REVF_PLAN)/negative/plan.log 2>&1; then \
	  echo "revf-power-plan-negative: a group naming u_bank0.c_rdata passed"; exit 1; \
	fi
	grep -q "no register matches u_bank0.c_rdata" $(REVF_PLAN)/negative/plan.log
	@echo "revf-power-plan-negative: stopped as expected"
