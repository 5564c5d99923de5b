# Revision E1's wiring checks: routed lengths of the new and rerouted nets, and the reach of the spares used

REVE1_CHANGES ?= build/eco/reve1/changes.json
REVE1_START_DEF ?= build/reve/final/$(DESIGN).def
REVE1_FINAL_DEF ?= build/reve1/final/$(DESIGN).def
ECO_CHECK_CASES = tests/cases/eco_reve1
ECO_CHECK_DIR = build/eco/reve1-checks
ECO_REVE_DEF = build/reve/final/$(DESIGN).def

.PHONY: eco-lengths eco-reach eco-checks-selftest eco-lengths-negative eco-reach-negative

# The step's changes and layouts are read as they stand, so these targets never start a layout build
eco-lengths:
	test -s $(REVE1_CHANGES) || { echo "no changes file $(REVE1_CHANGES)"; exit 1; }
	test -s $(REVE1_START_DEF) || { echo "no start layout $(REVE1_START_DEF)"; exit 1; }
	test -s $(REVE1_FINAL_DEF) || { echo "no final layout $(REVE1_FINAL_DEF)"; exit 1; }
	python3 flow/eco/eco_lengths.py --start-def $(REVE1_START_DEF) --final-def $(REVE1_FINAL_DEF) --lef $(LEFS) \
	  --changes $(REVE1_CHANGES) --report $(dir $(REVE1_CHANGES))lengths.txt

eco-reach:
	test -s $(REVE1_CHANGES) || { echo "no changes file $(REVE1_CHANGES)"; exit 1; }
	test -s $(REVE1_FINAL_DEF) || { echo "no final layout $(REVE1_FINAL_DEF)"; exit 1; }
	python3 flow/eco/eco_reach.py --def $(REVE1_FINAL_DEF) --lef $(LEFS) --changes $(REVE1_CHANGES) \
	  --report $(dir $(REVE1_CHANGES))reach.txt

# Revision E's layout as both start and final, so every net must pass. net12146 crosses the lower macro row
# beside u_sched1 and is routed over it above Metal4, so its path around the macro must be far longer than its
# free tree
eco-checks-selftest:
	test -s $(ECO_REVE_DEF) || { echo "no layout $(ECO_REVE_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	python3 flow/eco/eco_lengths.py --start-def $(ECO_REVE_DEF) --final-def $(ECO_REVE_DEF) --lef $(LEFS) \
	  --changes $(ECO_CHECK_CASES)/selftest_changes.json --report $(ECO_CHECK_DIR)/selftest_lengths.txt > /dev/null \
	  || { tail -3 $(ECO_CHECK_DIR)/selftest_lengths.txt; exit 1; }
	python3 flow/eco/eco_reach.py --def $(ECO_REVE_DEF) --lef $(LEFS) \
	  --changes $(ECO_CHECK_CASES)/selftest_changes.json --report $(ECO_CHECK_DIR)/selftest_reach.txt > /dev/null \
	  || { tail -3 $(ECO_CHECK_DIR)/selftest_reach.txt; exit 1; }
	awk '$$1 == "net12146" && $$8 > $$7 + 200 { found = 1 } END { exit !found }' $(ECO_CHECK_DIR)/selftest_lengths.txt \
	  || { echo "net12146's path around the macros is not longer than its free tree"; exit 1; }
	@sed -n '/^net /,$$p' $(ECO_CHECK_DIR)/selftest_lengths.txt
	@sed -n '/^cell /,$$p' $(ECO_CHECK_DIR)/selftest_reach.txt

# A small layout with one SRAM: eco_around must pass only because its path goes around the macro, eco_detour
# and nbr_grown are over their bounds and eco_gone is missing. The same layout with an unknown via, and a
# changes file with no nets, must stop the check.
ECO_LENGTHS_CASE = --start-def $(ECO_CHECK_CASES)/lengths_start.def --lef $(LEFS)

eco-lengths-negative:
	mkdir -p $(ECO_CHECK_DIR)
	if python3 flow/eco/eco_lengths.py $(ECO_LENGTHS_CASE) --final-def $(ECO_CHECK_CASES)/lengths_final.def \
	     --changes $(ECO_CHECK_CASES)/lengths_bad.json --report $(ECO_CHECK_DIR)/negative_lengths.txt \
	     > $(ECO_CHECK_DIR)/negative_lengths.log 2>&1; then echo "the length check passed the bad nets"; exit 1; fi
	grep -q '^eco_detour .* FAIL over by' $(ECO_CHECK_DIR)/negative_lengths.txt \
	  || { echo "the length check failed, but not on eco_detour"; cat $(ECO_CHECK_DIR)/negative_lengths.log; exit 1; }
	grep -q '^nbr_grown .* FAIL over by' $(ECO_CHECK_DIR)/negative_lengths.txt \
	  || { echo "the length check failed, but not on nbr_grown"; cat $(ECO_CHECK_DIR)/negative_lengths.log; exit 1; }
	grep -q '^eco_gone .* FAIL missing' $(ECO_CHECK_DIR)/negative_lengths.txt \
	  || { echo "the length check failed, but not on the missing eco_gone"; cat $(ECO_CHECK_DIR)/negative_lengths.log; exit 1; }
	grep -q '^eco_around .* PASS$$' $(ECO_CHECK_DIR)/negative_lengths.txt \
	  || { echo "eco_around, routed around the macro, did not pass"; cat $(ECO_CHECK_DIR)/negative_lengths.log; exit 1; }
	if python3 flow/eco/eco_lengths.py $(ECO_LENGTHS_CASE) --final-def $(ECO_CHECK_CASES)/lengths_unparsed.def \
	     --changes $(ECO_CHECK_CASES)/lengths_bad.json --report $(ECO_CHECK_DIR)/negative_unparsed.txt \
	     > $(ECO_CHECK_DIR)/negative_unparsed.log 2>&1; then echo "the length check read an unknown via"; exit 1; fi
	grep -q "'Via9_XY' is neither a keyword, a point nor a known via" $(ECO_CHECK_DIR)/negative_unparsed.log \
	  || { echo "the length check failed, but not on the unknown via"; cat $(ECO_CHECK_DIR)/negative_unparsed.log; exit 1; }
	if python3 flow/eco/eco_lengths.py $(ECO_LENGTHS_CASE) --final-def $(ECO_CHECK_CASES)/lengths_final.def \
	     --changes $(ECO_CHECK_CASES)/lengths_empty.json --report $(ECO_CHECK_DIR)/negative_empty.txt \
	     > $(ECO_CHECK_DIR)/negative_empty.log 2>&1; then echo "the length check passed a changes file with no nets"; exit 1; fi
	grep -q 'lists no nets at all' $(ECO_CHECK_DIR)/negative_empty.log \
	  || { echo "the length check failed, but not on the empty changes file"; cat $(ECO_CHECK_DIR)/negative_empty.log; exit 1; }
	@grep 'FAIL' $(ECO_CHECK_DIR)/negative_lengths.txt
	@cat $(ECO_CHECK_DIR)/negative_unparsed.log $(ECO_CHECK_DIR)/negative_empty.log
	@echo "eco-lengths fails on a detoured new net, a grown neighbour, a missing net, an unknown via and no nets"

# Revision E's layout with spare_7_sdfrbp_1 joined to its scan enable net, which runs through six clusters, and
# with a missing cell, a cell in the wrong cluster, a cell with no pin on its net and a missing net
eco-reach-negative:
	test -s $(ECO_REVE_DEF) || { echo "no layout $(ECO_REVE_DEF)"; exit 1; }
	mkdir -p $(ECO_CHECK_DIR)
	if python3 flow/eco/eco_reach.py --def $(ECO_REVE_DEF) --lef $(LEFS) --changes $(ECO_CHECK_CASES)/reach_bad.json \
	     --report $(ECO_CHECK_DIR)/negative_reach.txt > $(ECO_CHECK_DIR)/negative_reach.log 2>&1; then \
	  echo "the reach check passed the bad spares"; exit 1; fi
	grep -q '^spare_7_sdfrbp_1 .* net15120 .* FAIL over 250 um' $(ECO_CHECK_DIR)/negative_reach.txt \
	  || { echo "the reach check failed, but not on spare_7_sdfrbp_1"; cat $(ECO_CHECK_DIR)/negative_reach.log; exit 1; }
	grep -q '^spare_99_buf_4 .* FAIL missing cell' $(ECO_CHECK_DIR)/negative_reach.txt \
	  || { echo "the reach check failed, but not on the missing cell"; cat $(ECO_CHECK_DIR)/negative_reach.log; exit 1; }
	grep -q '^spare_7_and2_1_a .* FAIL cell of cluster 7' $(ECO_CHECK_DIR)/negative_reach.txt \
	  || { echo "the reach check failed, but not on the cluster number"; cat $(ECO_CHECK_DIR)/negative_reach.log; exit 1; }
	grep -q '^spare_7_nor2_1_a .* FAIL no pin' $(ECO_CHECK_DIR)/negative_reach.txt \
	  || { echo "the reach check failed, but not on the cell off its net"; cat $(ECO_CHECK_DIR)/negative_reach.log; exit 1; }
	grep -q '^spare_7_inv_2_a .* FAIL missing net' $(ECO_CHECK_DIR)/negative_reach.txt \
	  || { echo "the reach check failed, but not on the missing net"; cat $(ECO_CHECK_DIR)/negative_reach.log; exit 1; }
	if python3 flow/eco/eco_reach.py --def $(ECO_CHECK_DIR)/no_such.def --lef $(LEFS) \
	     --changes $(ECO_CHECK_CASES)/reach_bad.json --report $(ECO_CHECK_DIR)/negative_nodef.txt \
	     > $(ECO_CHECK_DIR)/negative_nodef.log 2>&1; then echo "the reach check passed with no DEF"; exit 1; fi
	grep -q 'No such file' $(ECO_CHECK_DIR)/negative_nodef.log \
	  || { echo "the reach check failed, but not on the missing DEF"; cat $(ECO_CHECK_DIR)/negative_nodef.log; exit 1; }
	@grep 'FAIL' $(ECO_CHECK_DIR)/negative_reach.txt
	@cat $(ECO_CHECK_DIR)/negative_nodef.log
	@echo "eco-reach fails on a spare far from its net's driver, a missing or misnumbered cell, a cell off its net and no DEF"
