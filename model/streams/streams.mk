# Proofs of the stream facts behind the wait bound of the issue window's oldest entry
#   make stream-proofs   every proof holds, every cover is reached and every negative variant fails (one to
#                        one and a half minutes)
#   STREAM_RTL=build/revc/src/rtl STREAM_DIR=build/stream-proofs/revc runs them on revision C's sources

STREAM_DIR ?= build/stream-proofs
STREAM_RTL ?= rtl
STREAM_UNITS = fec_clock_gate fec_ingress fec_egress fec_sched_fetch fec_issue fec_lanes fec_replay
STREAM_RUN = python3 model/streams/run_sby.py

.PHONY: stream-proofs stream-ingress stream-egress stream-grants stream-window

stream-proofs: stream-ingress stream-egress stream-grants stream-window
	@echo "stream proofs passed"

# Top $(3) with harness files $(4) over the units in $(2), with slang options $(5), into $(1)/design.json beside
# a copy of $(3).sby. Only the checks of model/streams are kept, since the RTL's own assertions are checked in
# simulation and some fail against free neighbours. Units $(6) are elaborated first on their own, without their
# assertions and with options $(7), and then taken as they are.
define stream_front
	mkdir -p $(1)
	yosys -q -l $(1)/front.log -p "$(foreach unit,$(6),read_slang --ignore-assertions $(7) --top $(unit) \
	  $(2)/$(unit).sv;) read_slang $(5) --top $(3) $(foreach unit,$(filter-out $(6),$(STREAM_UNITS)),$(2)/$(unit).sv) \
	  tb/proofs/icg.sv $(4); \
	  chformal -remove t:\$$check a:src=*model/streams/* %d; hierarchy -top $(3); proc; flatten; cutpoint -blackbox; \
	  memory_map; opt_clean; write_json $(1)/front.json"
	cp $(1)/front.json $(1)/design.json
	cp model/streams/$(3).sby $(1)/
endef

# The engine's flip-flops move to clk and load with the clock gate's enable, which is what the integrated gate
# passes them. The engine clock is never free-running here.
define stream_gate
	python3 tb/proofs/to_enable.py $(1)/front.json $(1)/design.json clk u_replay.engine_clk:u_replay.engine_clk_en \
	  > $(1)/gate.log
endef

# Copies of the units in $(1)/rtl with $(3) replaced by $(4) in unit $(2)
define stream_mutant
	mkdir -p $(1)/rtl
	cp $(foreach unit,$(STREAM_UNITS),$(STREAM_RTL)/$(unit).sv) $(1)/rtl/
	python3 tb/revc/mutate.py $(1)/rtl/$(2).sv $(3) $(4)
endef

# Ingress: at most six grants to one bank in a row (about 5 s)
INGRESS_DIR = $(STREAM_DIR)/ingress
INGRESS_RUN = model/streams/ingress_run.sv

stream-ingress:
	rm -rf $(INGRESS_DIR)
	$(call stream_front,$(INGRESS_DIR)/run6,$(STREAM_RTL),ingress_run,$(INGRESS_RUN),-G RUN_LIMIT=6)
	$(STREAM_RUN) $(INGRESS_DIR)/run6 ingress_run.sby prove holds "ingress: at most 6 grants to one bank in a row"
	$(STREAM_RUN) $(INGRESS_DIR)/run6 ingress_run.sby cover covered "ingress: 6 grants to one bank in a row"
	$(call stream_front,$(INGRESS_DIR)/run5,$(STREAM_RTL),ingress_run,$(INGRESS_RUN),-G RUN_LIMIT=5)
	$(STREAM_RUN) $(INGRESS_DIR)/run5 ingress_run.sby prove fails:run_limit \
	  "ingress: at most 5 grants to one bank in a row"

# Egress: grants to one bank at least four edges apart (about 3 s)
EGRESS_DIR = $(STREAM_DIR)/egress
EGRESS_GAP = model/streams/egress_gap.sv

stream-egress:
	rm -rf $(EGRESS_DIR)
	$(call stream_front,$(EGRESS_DIR)/gap4,$(STREAM_RTL),egress_gap,$(EGRESS_GAP),-G GAP=4)
	$(STREAM_RUN) $(EGRESS_DIR)/gap4 egress_gap.sby prove holds "egress: grants to one bank at least 4 edges apart"
	$(STREAM_RUN) $(EGRESS_DIR)/gap4 egress_gap.sby cover covered "egress: grants to one bank exactly 4 edges apart"
	$(call stream_front,$(EGRESS_DIR)/gap5,$(STREAM_RTL),egress_gap,$(EGRESS_GAP),-G GAP=5)
	$(STREAM_RUN) $(EGRESS_DIR)/gap5 egress_gap.sby prove fails:bank_gap \
	  "egress: grants to one bank at least 5 edges apart"

# Both streams against an active fetch unit (about 15 s), with fec_issue and fec_lanes as black boxes whose
# outputs are free. The negative variants make the send slot ready before its replay is done, and free the send
# slot at its first egress grant while ingress queues words for a slot that is not free. Either change of the
# second variant alone still keeps ingress off the edge after an egress grant.
GRANTS_DIR = $(STREAM_DIR)/grants
GRANTS_SLANG = --blackboxed-module fec_issue --blackboxed-module fec_lanes
GRANTS_FILES = model/streams/stream_checks.sv model/streams/streams_top.sv
grants_front = $(call stream_front,$(1),$(2),streams_top,$(GRANTS_FILES),$(GRANTS_SLANG))
GRANTS_ASSERTS = one_stream|one_stream_before|ingress_after_egress|egress_after_ingress

stream-grants:
	rm -rf $(GRANTS_DIR)
	$(call grants_front,$(GRANTS_DIR)/design,$(STREAM_RTL))
	$(call stream_gate,$(GRANTS_DIR)/design)
	$(STREAM_RUN) $(GRANTS_DIR)/design streams_top.sby prove holds \
	  "grants: one stream over two cycles of an active fetch unit"
	$(STREAM_RUN) $(GRANTS_DIR)/design streams_top.sby cover covered \
	  "grants: each stream in a replay, both outside one"
	$(call stream_mutant,$(GRANTS_DIR)/ready,fec_replay, \
	  'slot_state[send_ptr] == SLOT_DONE;','slot_state[send_ptr] != SLOT_FREE;')
	$(call grants_front,$(GRANTS_DIR)/ready,$(GRANTS_DIR)/ready/rtl)
	$(call stream_gate,$(GRANTS_DIR)/ready)
	$(STREAM_RUN) $(GRANTS_DIR)/ready streams_top.sby prove 'fails:$(GRANTS_ASSERTS)' \
	  "grants: send slot ready while not done"
	$(call stream_mutant,$(GRANTS_DIR)/release,fec_replay, \
	  'if (egr_send_done && egr_slot_ready)','if (egr_rd_grant && egr_slot_ready)')
	python3 tb/revc/mutate.py $(GRANTS_DIR)/release/rtl/fec_ingress.sv \
	  'sched_valid && slot_free && !hold' 'sched_valid && !hold'
	$(call grants_front,$(GRANTS_DIR)/release,$(GRANTS_DIR)/release/rtl)
	$(call stream_gate,$(GRANTS_DIR)/release)
	$(STREAM_RUN) $(GRANTS_DIR)/release streams_top.sby prove fails:ingress_after_egress \
	  "grants: send slot freed at its first egress grant, ingress queueing for a busy slot"

# Issue window against the fetch unit (30 to 70 s), with fec_lanes as a black box whose outputs are free. Revision C's
# fec_issue has assertions with |=>, which the slang reader cannot elaborate, so fec_issue is read first without
# its assertions at the window depth of streams_top, and fec_replay's parameter for it is dropped. The negative
# variant ends the replay without waiting for the window to empty.
WINDOW_DIR = $(STREAM_DIR)/window
WINDOW_SLANG = -Wno-undefined-param-override --blackboxed-module fec_lanes
WINDOW_FILES = model/streams/window_checks.sv model/streams/streams_top.sv
window_front = $(call stream_front,$(1),$(2),streams_top,$(WINDOW_FILES),$(WINDOW_SLANG),fec_issue,-G WINDOW_DEPTH=15)

stream-window:
	rm -rf $(WINDOW_DIR)
	$(call window_front,$(WINDOW_DIR)/design,$(STREAM_RTL))
	$(call stream_gate,$(WINDOW_DIR)/design)
	$(STREAM_RUN) $(WINDOW_DIR)/design streams_top.sby prove holds \
	  "window: an op only while the fetch unit is active now and before"
	$(STREAM_RUN) $(WINDOW_DIR)/design streams_top.sby cover covered "window: holds an op, fetch unit stops"
	$(call stream_mutant,$(WINDOW_DIR)/early,fec_replay,'fetch_drained && window_empty && ','fetch_drained && ')
	$(call window_front,$(WINDOW_DIR)/early,$(WINDOW_DIR)/early/rtl)
	$(call stream_gate,$(WINDOW_DIR)/early)
	$(STREAM_RUN) $(WINDOW_DIR)/early streams_top.sby prove fails:window_needs_active \
	  "window: replay done with ops in the window"
