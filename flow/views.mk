# Hand-off views of the routed block: GDS, abstract, timing views, netlist, parasitics and constraints

VIEWS_DIR ?= build/$(VARIANT)/views
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MODES = func shift
VIEWS_CORNERS = slow typ fast
VIEWS_RUN = $(PNR_EXE) -no_init -threads 2 -exit

# Liberty of each corner, the cells first
# The kit's SRAMs have their fast corner at -55 C, the cells at -40 C.
CELL_CONDITION_slow = slow_1p08V_125C
CELL_CONDITION_typ = typ_1p20V_25C
CELL_CONDITION_fast = fast_1p32V_m40C
SRAM_CONDITION_slow = slow_1p08V_125C
SRAM_CONDITION_typ = typ_1p20V_25C
SRAM_CONDITION_fast = fast_1p32V_m55C
SRAM_LIB_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
views_liberty = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CONDITION_$(1)).lib \
                $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/$(macro)_$(SRAM_CONDITION_$(1)).lib)

# Voltage and temperature that each timing view must carry
VIEWS_CONDITIONS = slow:1.08:125 typ:1.2:25 fast:1.32:-40

VIEWS_TIMING = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/lib/$(DESIGN)_$(mode)_$(corner).lib))
VIEWS_SPEF = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/$(DESIGN)_$(corner).spef)
VIEWS_SDC = $(addprefix $(VIEWS_DIR)/sdc/,$(notdir $(CONSTRAINTS))) \
            $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/$(DESIGN)_$(mode)_flat.sdc)
VIEWS_FILES = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
              $(VIEWS_TIMING) $(VIEWS_SPEF) $(VIEWS_SDC)

.PHONY: views

views: $(VIEWS_FILES) rtl/$(DESIGN).sv flow/views_check.py flow/views_ports.tcl
	python3 flow/views_check.py --rtl rtl/$(DESIGN).sv --top $(DESIGN) --def $(FINAL_DIR)/$(DESIGN).def \
	  --lef $(VIEWS_DIR)/$(DESIGN).lef --supply-layer TopMetal1 --clocks clk pclk \
	  --liberty $(VIEWS_TIMING) --conditions $(VIEWS_CONDITIONS) --files $(VIEWS_FILES) \
	  --ports-script flow/views_ports.tcl --work $(VIEWS_DIR)/check > $(VIEWS_DIR)/check.txt; \
	  status=$$?; cat $(VIEWS_DIR)/check.txt; exit $$status

# Layout, netlist and the constraints as written
$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).v: $(FINAL_DIR)/$(DESIGN).v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sdc/%.sdc: flow/constraints/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Abstract with the supply pins on TopMetal1
$(VIEWS_DIR)/$(DESIGN).lef: $(FINAL_DIR)/$(DESIGN).gds flow/views_lef.tcl
	mkdir -p $(@D) $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ $(VIEWS_RUN) flow/views_lef.tcl > $(VIEWS_DIR)/logs/lef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/lef.log; exit 1; }

# Parasitics
# The kit's extraction rules hold one model, so every corner gets the same extraction under its own name.
$(VIEWS_DIR)/spef/$(DESIGN)_%.spef: $(FINAL_DIR)/$(DESIGN).gds flow/views_spef.tcl
	mkdir -p $(@D) $(VIEWS_DIR)/logs
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEF=$@ \
	  $(VIEWS_RUN) flow/views_spef.tcl > $(VIEWS_DIR)/logs/spef_$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/spef_$*.log; exit 1; }

# Timing views, one session for each mode and corner
# With several corners loaded, the fast view would get the slow corner's clock-to-output and hide hold misses
# at the chip. TIMING_VIEWS leaves out the input drivers, which the view would otherwise count into every arc.
# Constraints of a mode; a revision with constraints of its own names them in VIEWS_SDC_MODE
views_mode_sdc = $(or $(VIEWS_SDC_$(1)),flow/constraints/$(DESIGN)_$(1).sdc)

define views_timing_rule
$(VIEWS_DIR)/lib/$(DESIGN)_$(1)_%.lib: $(VIEWS_DIR)/spef/$(DESIGN)_%.spef flow/views_timing.tcl $(CONSTRAINTS)
	mkdir -p $$(@D) $(VIEWS_DIR)/logs
	TIMING_VIEWS=1 VIEWS_LIBERTY='$$(call views_liberty,$$*)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$$< \
	  VIEWS_SDC=$(call views_mode_sdc,$(1)) VIEWS_LIBRARY=$(DESIGN)_$(1)_$$* VIEWS_CELL=$(DESIGN) \
	  VIEWS_TIMING_MODEL=$$@ $(VIEWS_RUN) flow/views_timing.tcl > $(VIEWS_DIR)/logs/timing_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/timing_$(1)_$$*.log; exit 1; }

# Constraints resolved on the routed block at the slow corner, drivers included
$(VIEWS_DIR)/sdc/$(DESIGN)_$(1)_flat.sdc: $(VIEWS_DIR)/spef/$(DESIGN)_slow.spef flow/views_sdc.tcl $(CONSTRAINTS)
	mkdir -p $$(@D) $(VIEWS_DIR)/logs
	VIEWS_LIBERTY='$$(call views_liberty,slow)' VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$$< \
	  VIEWS_SDC=$(call views_mode_sdc,$(1)) VIEWS_FLAT_SDC=$$@ \
	  $(VIEWS_RUN) flow/views_sdc.tcl > $(VIEWS_DIR)/logs/sdc_$(1).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/sdc_$(1).log; exit 1; }
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_timing_rule,$(mode))))
