# Flat timing across the hierarchy

FLAT_BUILD ?= $(PROJECT_ROOT)/build/flat
FLAT_THREADS ?= 2
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SCRIPTS := $(PROJECT_ROOT)/scripts

# Top, placed or final. The placed top is timed with wires estimated from its placement and
# with ideal clocks. The final top brings its routed netlist, its sign-off SPEF and its tree.
FLAT_TOP ?= placed
FLAT_TOP_NAME ?= swe_mapper
ifeq ($(FLAT_TOP),final)
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final/swe_mapper.v
FLAT_TOP_SPEF_slow ?= $(TOP_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
FLAT_TOP_SPEF_fast ?= $(TOP_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef
FLAT_TOP_ODB ?=
FLAT_TOP_TREE ?= 1
else
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/placed.v
FLAT_TOP_ODB ?= $(TOP_RESULTS)/3_place.odb
FLAT_TOP_TREE ?= 0
endif

# Partition
FLAT_CORR_NAME ?= swe_correlator
FLAT_CORR_NETLIST ?= $(CORR_BUILD)/final/swe_correlator.v
FLAT_CORR_ODB ?= $(CORR_RESULTS)/6_final.odb
FLAT_CORR_SPEF_slow ?= $(CORR_BUILD)/signoff/parasitics/slow_1p08V_125C.spef
FLAT_CORR_SPEF_fast ?= $(CORR_BUILD)/signoff/parasitics/fast_1p32V_m40C.spef
FLAT_CORR_LIB_slow ?= $(CORR_VIEWS)/swe_correlator_slow.lib
FLAT_CORR_LIB_fast ?= $(CORR_VIEWS)/swe_correlator_fast.lib
FLAT_SRAM_LIB_slow := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
FLAT_SRAM_LIB_fast := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib

# Copy the inputs that other runs rewrite, so that one run reads one consistent set
# $(call flat_inputs,DIR)
flat_inputs = rm -rf $(1) && mkdir -p $(1) && \
    cp $(FLAT_TOP_NETLIST) $(1)/top.v && \
    $(if $(FLAT_TOP_ODB),cp $(FLAT_TOP_ODB) $(1)/top.odb &&) \
    $(foreach corner,$(FLAT_CORNERS),cp $(FLAT_CORR_SPEF_$(corner)) $(1)/partition_$(corner).spef && \
        $(if $(FLAT_TOP_SPEF_$(corner)),cp $(FLAT_TOP_SPEF_$(corner)) $(1)/top_$(corner).spef &&)) true

# The three sessions of one mode and corner: the partition alone, the top with the partition's
# view, then the flat design. Only the last one judges.
# $(call flat_corner,RUN,INPUTS,MODE,CORNER,EXTRA)
flat_env = FLAT_THREADS=$(FLAT_THREADS) FLAT_OUT=$(1)/$(3)_$(4) FLAT_MODE=$(3) FLAT_CORNER=$(4) \
    FLAT_CORR_NAME=$(FLAT_CORR_NAME) FLAT_CORR_NETLIST=$(FLAT_CORR_NETLIST) FLAT_CORR_ODB=$(FLAT_CORR_ODB) \
    FLAT_CORR_SPEF=$(2)/partition_$(4).spef FLAT_CORR_SDC=$(PROJECT_ROOT)/constraints/swe_correlator_$(3).sdc \
    FLAT_TOP_NAME=$(FLAT_TOP_NAME) FLAT_TOP_NETLIST=$(2)/top.v FLAT_TOP_TREE=$(FLAT_TOP_TREE) \
    FLAT_TOP_ODB=$(if $(FLAT_TOP_ODB),$(2)/top.odb) \
    FLAT_TOP_SPEF=$(if $(FLAT_TOP_ODB),$(1)/$(3)_$(4)/top_estimate.spef,$(2)/top_$(4).spef) \
    FLAT_TOP_SDC=$(PROJECT_ROOT)/constraints/swe_mapper_$(3).sdc $(5)

flat_corner = rm -rf $(1)/$(3)_$(4) && mkdir -p $(1)/$(3)_$(4); \
    $(call laypnr_run,$(FLAT_SCRIPTS)/flat_timing_partition.tcl,$(1)/$(3)_$(4)/partition.log, \
        $(call flat_env,$(1),$(2),$(3),$(4),$(5)) FLAT_LIBS='$(KIT_LIB_$(4))'); \
    $(call laypnr_run,$(FLAT_SCRIPTS)/flat_timing_top.tcl,$(1)/$(3)_$(4)/top.log, \
        $(call flat_env,$(1),$(2),$(3),$(4),$(5)) \
        FLAT_LIBS='$(KIT_LIB_$(4)) $(FLAT_SRAM_LIB_$(4)) $(FLAT_CORR_LIB_$(4))'); \
    $(call laypnr_run,$(FLAT_SCRIPTS)/flat_timing.tcl,$(1)/$(3)_$(4)/flat.log, \
        $(call flat_env,$(1),$(2),$(3),$(4),$(5)) FLAT_LIBS='$(KIT_LIB_$(4)) $(FLAT_SRAM_LIB_$(4))')

# Show the sessions' summaries, or the whole output where the flat session gave no verdict
# $(call flat_show,RUN,MODE,CORNER)
flat_show = grep -h "^flat timing: \(partition alone\|top with\|$(2) $(3) \|finding\)" \
    $(1)/$(2)_$(3)/partition.log $(1)/$(2)_$(3)/top.log $(1)/$(2)_$(3)/flat.log 2>/dev/null; \
    grep -q "^flat timing: $(2) $(3) \(PASS\|FAIL\)$$" $(1)/$(2)_$(3)/flat.log 2>/dev/null \
    || cat $(1)/$(2)_$(3).log

.PHONY: flat-timing flat-timing-fault

# Every mode and corner runs, and the target fails at the end if any of them failed
flat-timing:
	@echo "flat timing: $(FLAT_TOP) top $(FLAT_TOP_NETLIST)"
	@$(call flat_inputs,$(FLAT_BUILD)/inputs)
	@failed=""; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	echo "flat timing: $(mode) $(corner)"; \
	( $(call flat_corner,$(FLAT_BUILD),$(FLAT_BUILD)/inputs,$(mode),$(corner)) ) \
	    > $(FLAT_BUILD)/$(mode)_$(corner).log 2>&1 || failed="$$failed $(mode)/$(corner)"; \
	$(call flat_show,$(FLAT_BUILD),$(mode),$(corner));)) \
	if [ -n "$$failed" ]; then echo "flat timing: FAIL in$$failed"; exit 1; fi; \
	echo "flat timing: PASS in every mode and corner"

# The flat run must flag a port whose wire is broken in one instance's parasitics alone, and
# must see capacitance scaled on one instance at that instance only. Both faults are applied to
# copies, and the top's estimated wires come from a clean run of the same mode and corner.
FLAT_FAULT := $(FLAT_BUILD)/fault
FLAT_FAULT_PORT ?= job_valid
FLAT_FAULT_WIRE_AT ?= u_corr1
FLAT_FAULT_CAP_AT ?= u_corr2
flat_fault_env = FLAT_TOP_ODB= FLAT_TOP_SPEF=$(FLAT_FAULT)/clean/func_slow/top_estimate.spef
flat_fault_check = tclsh $(PROJECT_ROOT)/tests/faults/flat_fault_check.tcl $(FLAT_FAULT)/clean/func_slow

flat-timing-fault:
	@echo "flat timing fault: clean run, func slow"
	@rm -rf $(FLAT_FAULT) && mkdir -p $(FLAT_FAULT)/clean $(FLAT_FAULT)/wire $(FLAT_FAULT)/heavy
	@$(call flat_inputs,$(FLAT_FAULT)/inputs)
	@( $(call flat_corner,$(FLAT_FAULT)/clean,$(FLAT_FAULT)/inputs,func,slow) ) > $(FLAT_FAULT)/clean/func_slow.log 2>&1; \
	    $(call flat_show,$(FLAT_FAULT)/clean,func,slow); \
	    test -d $(FLAT_FAULT)/clean/func_slow/ports || { echo "flat timing fault: the clean run did not finish"; exit 1; }
	@echo "flat timing fault: broken wire on $(FLAT_FAULT_WIRE_AT)/$(FLAT_FAULT_PORT)"
	@tclsh $(PROJECT_ROOT)/tests/faults/flat_spef_fault.tcl $(FLAT_FAULT)/inputs/partition_slow.spef \
	    $(FLAT_FAULT)/broken_wire.spef 1000 $(FLAT_FAULT_PORT)
	@( $(call flat_corner,$(FLAT_FAULT)/wire,$(FLAT_FAULT)/inputs,func,slow, \
	    $(flat_fault_env) FLAT_CORR_SPEF_AT='$(FLAT_FAULT_WIRE_AT) $(FLAT_FAULT)/broken_wire.spef') ) \
	    > $(FLAT_FAULT)/wire/func_slow.log 2>&1; status=$$?; \
	    $(call flat_show,$(FLAT_FAULT)/wire,func,slow); \
	    $(flat_fault_check) $(FLAT_FAULT)/wire/func_slow $$status $(FLAT_FAULT_WIRE_AT) $(FLAT_FAULT_PORT)
	@echo "flat timing fault: capacitance times 10 on $(FLAT_FAULT_CAP_AT)"
	@tclsh $(PROJECT_ROOT)/tests/faults/flat_spef_fault.tcl $(FLAT_FAULT)/inputs/partition_slow.spef \
	    $(FLAT_FAULT)/heavy.spef 10
	@( $(call flat_corner,$(FLAT_FAULT)/heavy,$(FLAT_FAULT)/inputs,func,slow, \
	    $(flat_fault_env) FLAT_CORR_SPEF_AT='$(FLAT_FAULT_CAP_AT) $(FLAT_FAULT)/heavy.spef') ) \
	    > $(FLAT_FAULT)/heavy/func_slow.log 2>&1; status=$$?; \
	    grep -h "^flat timing: func slow" $(FLAT_FAULT)/heavy/func_slow/flat.log || cat $(FLAT_FAULT)/heavy/func_slow.log; \
	    $(flat_fault_check) $(FLAT_FAULT)/heavy/func_slow $$status $(FLAT_FAULT_CAP_AT)
	@echo "flat timing fault: both faults caught"
