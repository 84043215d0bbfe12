# Generated tables of the documents, and the runs behind them

# Name of the run that made the layouts, written into the generated tables
LAYOUT_RUN ?= swe_mapper-signoff-2
DOCS_BUILD := $(PROJECT_ROOT)/build/docs
PIN_TABLE_OUT ?= $(PROJECT_ROOT)/doc/pin_coordinates.rst
BUDGET_TABLE_OUT ?= $(PROJECT_ROOT)/doc/port_budgets.rst

.PHONY: pin-table budget-table clock-insertion synth-units

pin-table:
	@$(PYTHON) $(PROJECT_ROOT)/scripts/pin_table.py --top-def $(TOP_BUILD)/final/swe_mapper.def \
	    --partition-def $(CORR_BUILD)/final/swe_correlator.def --run '$(LAYOUT_RUN)' --out $(PIN_TABLE_OUT)

budget-table:
	@$(PYTHON) $(PROJECT_ROOT)/scripts/budget_table.py --flat $(FLAT_BUILD) \
	    --config $(PROJECT_ROOT)/signoff/swe_correlator.toml --run '$(LAYOUT_RUN)' --out $(BUDGET_TABLE_OUT)

# Insertion delay of the routed top at each corner, on the sign-off's parasitics
CLOCK_SPEF_slow := slow_1p08V_125C
CLOCK_SPEF_typ := typ_1p20V_25C
CLOCK_SPEF_fast := fast_1p32V_m40C
CLOCK_SPEF_DIR ?= $(TOP_BUILD)/signoff/parasitics
clock-insertion:
	@mkdir -p $(DOCS_BUILD)/clock
	@$(foreach corner,$(LAYOUT_CORNERS),echo "clock insertion: $(corner) corner"; \
	$(call laypnr_run,$(PROJECT_ROOT)/scripts/clock_insertion.tcl,$(DOCS_BUILD)/clock/$(corner).log, \
	    CLOCK_DEF=$(TOP_BUILD)/final/swe_mapper.def \
	    CLOCK_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(CORR_VIEWS)/swe_correlator.lef' \
	    CLOCK_LIBS='$(call TOP_CORNER_LIBS,$(corner))' CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$(CLOCK_SPEF_$(corner)).spef \
	    CLOCK_SDC=$(TOP_SDC_FUNC) CLOCK_CORNER=$(corner) CLOCK_OUT=$(DOCS_BUILD)/clock/$(corner).csv); \
	grep -h "^clock insertion" $(DOCS_BUILD)/clock/$(corner).log;)

# Synthesis of both levels with every unit boundary kept, for the count by unit
synth-units: $(TOP_PARTITION_LIB_slow)
	@echo "synth units: swe_correlator"
	@export SYNTH_KEEP_HIERARCHY=1 && $(call gatesyn_run,swe_correlator,$(CORR_RTL),$(CORR_SDC_FUNC),$(CORR_BUILD)/synth_units,,rst_n)
	@$(PYTHON) $(PROJECT_ROOT)/scripts/unit_cells.py $(CORR_BUILD)/synth_units/cells_by_module.rpt --top swe_correlator
	@echo "synth units: swe_mapper"
	@mkdir -p $(TOP_BUILD)/synth_units
	@SYNTH_KEEP_HIERARCHY=1 SYNTH_TOP=swe_mapper SYNTH_FILES='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC_SYNTH) \
	    SYNTH_OUT=$(TOP_BUILD)/synth_units SYNTH_LIB='$(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)' \
	    SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	    SYNTH_THREADS=$(NUM_CORES) SWE_SCAN_FREE=1 \
	    $(GATESYN) --run-record $(TOP_BUILD)/synth_units/run-record.json $(TOOLS)/synth.tcl \
	    > $(TOP_BUILD)/synth_units/synth.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/synth_units/synth.log; echo "synthesis of swe_mapper failed"; exit 1; }
	@$(PYTHON) $(PROJECT_ROOT)/scripts/unit_cells.py $(TOP_BUILD)/synth_units/cells_by_module.rpt --top swe_mapper
