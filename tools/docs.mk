# Generated tables of the documents, and the runs behind them

# Name of the run that made the layouts, written into the generated tables
LAYOUT_RUN ?= swe_mapper-signoff-2
DOCS_BUILD := $(PROJECT_ROOT)/build/docs
PIN_TABLE_OUT ?= $(PROJECT_ROOT)/doc/pin_coordinates.rst
BUDGET_TABLE_OUT ?= $(PROJECT_ROOT)/doc/port_budgets.rst
SPARE_TABLE_OUT ?= $(PROJECT_ROOT)/doc/spare_cells.rst

.PHONY: pin-table budget-table spare-table clock-insertion clock-insertion-fault synth-units

pin-table:
	@$(PYTHON) $(PROJECT_ROOT)/scripts/pin_table.py --top-def $(TOP_BUILD)/final/swe_mapper.def \
	    --partition-def $(CORR_BUILD)/final/swe_correlator.def --run '$(LAYOUT_RUN)' --out $(PIN_TABLE_OUT)

budget-table:
	@$(PYTHON) $(PROJECT_ROOT)/scripts/budget_table.py --flat $(FLAT_BUILD) \
	    --config $(PROJECT_ROOT)/signoff/swe_correlator.toml --run '$(LAYOUT_RUN)' --out $(BUDGET_TABLE_OUT)

# No change uses a spare cell of the base layout, so no record is given
spare-table:
	@$(PYTHON) $(PROJECT_ROOT)/scripts/spare_table.py --def $(TOP_BUILD)/final/swe_mapper.def \
	    --def $(CORR_BUILD)/final/swe_correlator.def --run '$(LAYOUT_RUN)' --out $(SPARE_TABLE_OUT)

# Insertion delay at each corner on the sign-off's parasitics: the routed top, then each
# partition's own tree added at the slew that its pin sees, as check-skew adds it. The latest
# register of either level is held to the floorplan document's target.
CLOCK_INSERTION_DEF ?= $(TOP_BUILD)/final/swe_mapper.def
CLOCK_INSERTION_OUT ?= $(DOCS_BUILD)/clock
CLOCK_INSERTION_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
    $(CORR_VIEWS)/swe_correlator.lef

clock-insertion clock-insertion-fault: LAYPNR += -threads $(LAYOUT_CHECK_THREADS)

# $(call clock_insertion_session,FOLDER,TOP_SDC,CORNER)
clock_insertion_session = echo "clock insertion: $(3) corner"; \
    if $(call skew_laypnr,$(PROJECT_ROOT)/scripts/clock_insertion.tcl, \
        CLOCK_DEF=$(CLOCK_INSERTION_DEF) CLOCK_LEFS='$(CLOCK_INSERTION_LEFS)' CLOCK_LIBS='$(call TOP_CORNER_LIBS,$(3))' \
        CLOCK_SPEF=$(call skew_top_spef,$(3)) CLOCK_SDC=$(2) CLOCK_CORNER=$(3) \
        CLOCK_OUT=$(1)/$(3).csv CLOCK_DATA=$(1)/$(3).tcl) > $(1)/$(3).log 2>&1; then \
        grep -h "^clock insertion" $(1)/$(3).log; \
        $(call skew_laypnr,$(PROJECT_ROOT)/scripts/clock_insertion_partition.tcl, \
        CLOCK_DATA=$(1)/$(3).tcl CLOCK_PARTITION_DB=$(SKEW_PARTITION_DB) \
        CLOCK_PARTITION_SPEF=$(call skew_partition_spef,$(3)) CLOCK_PARTITION_SDC=$(1)/swe_correlator_pin.sdc \
        CLOCK_PARTITION_LIBS=$(KIT_LIB_$(3)) CLOCK_CORNER=$(3)) > $(1)/$(3)_partition.log 2>&1 || status=1; \
        grep -h "^PASS\|^FAIL\|^clock insertion" $(1)/$(3)_partition.log; \
        grep -q "insertion $(3):" $(1)/$(3)_partition.log \
            || { tail -5 $(1)/$(3)_partition.log; echo "clock-insertion: the partition's session stopped at the $(3) corner, see $(1)/$(3)_partition.log"; status=1; }; \
    else \
        tail -5 $(1)/$(3).log; echo "clock-insertion: the top's session stopped at the $(3) corner, see $(1)/$(3).log"; status=1; \
    fi;

clock-insertion:
	@mkdir -p $(CLOCK_INSERTION_OUT)
	@$(call skew_require,clock-insertion,$(LAYOUT_CORNERS))
	@$(call skew_partition_sdc,$(CLOCK_INSERTION_OUT))
	@echo "clock-insertion: top $(CLOCK_INSERTION_DEF) with $(SKEW_TOP_PARASITICS)"
	@echo "clock-insertion: partition $(SKEW_PARTITION_DB) with $(SKEW_PARTITION_PARASITICS)"
	@status=0; \
	$(foreach corner,$(LAYOUT_CORNERS),$(call clock_insertion_session,$(CLOCK_INSERTION_OUT),$(TOP_SDC_FUNC),$(corner))) \
	exit $$status

# The target must pass as the layout is and fail where a copy of the top's constraints brings
# u_corr2's pin to 2.6 ns, below the target, so that only the partition's own tree takes its
# registers past it. The run is at the fast corner, where the release meets the target, and a
# third run without the partition's extraction must fail.
CLOCK_INSERTION_FAULT := $(CLOCK_INSERTION_OUT)_fault
CLOCK_FAULT_CORNER ?= fast

clock-insertion-fault:
	@mkdir -p $(CLOCK_INSERTION_FAULT)/base $(CLOCK_INSERTION_FAULT)/damaged $(CLOCK_INSERTION_FAULT)/missing
	@$(call skew_require,clock-insertion-fault,$(CLOCK_FAULT_CORNER))
	@$(foreach run,base damaged,$(call skew_partition_sdc,$(CLOCK_INSERTION_FAULT)/$(run));)
	@cat $(TOP_SDC_FUNC) $(PROJECT_ROOT)/tests/faults/clock_insertion_damage.sdc \
	    > $(CLOCK_INSERTION_FAULT)/damaged/swe_mapper_func.sdc
	@echo "clock-insertion-fault: $(CLOCK_FAULT_CORNER) corner, as the layout is, with u_corr2/clk at 2.6 ns, and without the partition's extraction"
	@status=0; $(call clock_insertion_session,$(CLOCK_INSERTION_FAULT)/base,$(TOP_SDC_FUNC),$(CLOCK_FAULT_CORNER)) \
	    echo $$status > $(CLOCK_INSERTION_FAULT)/base/status
	@status=0; $(call clock_insertion_session,$(CLOCK_INSERTION_FAULT)/damaged,$(CLOCK_INSERTION_FAULT)/damaged/swe_mapper_func.sdc,$(CLOCK_FAULT_CORNER)) \
	    echo $$status > $(CLOCK_INSERTION_FAULT)/damaged/status
	@$(MAKE) --no-print-directory clock-insertion CLOCK_INSERTION_OUT=$(CLOCK_INSERTION_FAULT)/missing LAYOUT_CORNERS=$(CLOCK_FAULT_CORNER) \
	    SKEW_PARTITION_PARASITICS=$(CLOCK_INSERTION_FAULT)/missing > $(CLOCK_INSERTION_FAULT)/missing/make.log 2>&1; \
	    echo $$? > $(CLOCK_INSERTION_FAULT)/missing/status; grep -h "^clock-insertion:" $(CLOCK_INSERTION_FAULT)/missing/make.log
	@base=$(CLOCK_INSERTION_FAULT)/base/$(CLOCK_FAULT_CORNER)_partition.log; \
	damaged=$(CLOCK_INSERTION_FAULT)/damaged/$(CLOCK_FAULT_CORNER)_partition.log; \
	missing=$(CLOCK_INSERTION_FAULT)/missing/make.log; \
	if [ $$(cat $(CLOCK_INSERTION_FAULT)/base/status) -eq 0 ] && grep -q "^PASS insertion" $$base \
	    && [ $$(cat $(CLOCK_INSERTION_FAULT)/damaged/status) -ne 0 ] && grep -q "^FAIL insertion .*(u_corr2/" $$damaged \
	    && grep -q "u_corr2, pin 2.600 ns" $$damaged \
	    && [ $$(cat $(CLOCK_INSERTION_FAULT)/missing/status) -ne 0 ] && grep -q "extraction .* is missing" $$missing \
	    && ! grep -q "^PASS" $$missing; then \
	    echo "clock-insertion-fault: PASS, the target held as the layout is, failed on u_corr2's own tree below a 2.6 ns pin, and the run without an extraction failed"; \
	else \
	    echo "clock-insertion-fault: FAIL, the check did not tell the inputs apart (exits $$(cat $(CLOCK_INSERTION_FAULT)/base/status), $$(cat $(CLOCK_INSERTION_FAULT)/damaged/status), $$(cat $(CLOCK_INSERTION_FAULT)/missing/status))"; exit 1; \
	fi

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

# Margins at the released top's ports and the window for the neighbours' interface registers,
# for the integration notes: the flat run's copy of the top's netlist, the sign-off's extraction
# of each corner written for its views, the partitions' views, functional constraints with scan
# held off
PORT_MARGINS_OUT ?= $(DOCS_BUILD)/port_margins
PORT_MARGINS_NETLIST ?= $(FLAT_BUILD)/inputs/top.v
PORT_MARGINS_SPEF = $(VIEWS_EXTRACTION)/parasitics/$(VIEWS_PVT_$(1)).spef

.PHONY: port-margins
port-margins:
	@mkdir -p $(PORT_MARGINS_OUT)
	@$(foreach corner,$(LAYOUT_CORNERS),$(call laypnr_run,$(PROJECT_ROOT)/scripts/port_margins.tcl,$(PORT_MARGINS_OUT)/$(corner).log, \
	    PM_LIBS='$(call TOP_CORNER_LIBS,$(corner))' PM_NETLIST=$(PORT_MARGINS_NETLIST) PM_TOP=swe_mapper \
	    PM_SPEF=$(call PORT_MARGINS_SPEF,$(corner)) PM_SDC=$(PROJECT_ROOT)/constraints/swe_mapper_func.sdc \
	    PM_CORNER=$(corner) PM_OUT=$(PORT_MARGINS_OUT)/$(corner).csv) && \
	    grep -h "^port margins" $(PORT_MARGINS_OUT)/$(corner).log && column -s, -t $(PORT_MARGINS_OUT)/$(corner).csv &&) true
