# Layout checks of the project's own

LAYOUT_CHECKS := $(PROJECT_ROOT)/build/layout_checks
LAYOUT_CHECK_THREADS ?= 2
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
LAYOUT_CORNERS := slow typ fast
SRAM_LIB_slow := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_LIB_typ := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
SRAM_LIB_fast := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
PARTITION_VIEW_LIB = $(PROJECT_ROOT)/build/swe_correlator/views/swe_correlator_$(1).lib
TOP_CORNER_LIBS = $(KIT_LIB_$(1)) $(SRAM_LIB_$(1)) $(call PARTITION_VIEW_LIB,$(1))

.PHONY: check-tm2 check-tm2-partition check-tm2-top check-tm2-fault \
        check-clock-slew check-clock-slew-partition check-clock-slew-top check-clock-slew-fault \
        check-skew check-skew-fault check-skew-spread-fault

# Pin the threads on the targets that run the router's sessions, never on the groups above them,
# which would pass the option twice
check-clock-slew-partition check-clock-slew-top check-clock-slew-fault check-skew check-skew-fault \
check-skew-spread-fault: \
    LAYPNR += -threads $(LAYOUT_CHECK_THREADS)

# TopMetal2 spacing on the final GDS of each level
TM2_PARTITION_GDS ?= $(PROJECT_ROOT)/build/swe_correlator/final/swe_correlator.gds
TM2_TOP_GDS ?= $(PROJECT_ROOT)/build/swe_mapper/final/swe_mapper.gds

check-tm2: check-tm2-partition check-tm2-top

check-tm2-partition:
	@mkdir -p $(LAYOUT_CHECKS)/tm2
	@echo "check-tm2: partition"
	@$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_tm2.py --gds $(TM2_PARTITION_GDS) --top swe_correlator \
	    --report $(LAYOUT_CHECKS)/tm2/swe_correlator.rpt

# The top carries the grid's TopMetal2 straps, so a GDS without TopMetal2 fails
check-tm2-top:
	@mkdir -p $(LAYOUT_CHECKS)/tm2
	@echo "check-tm2: top"
	@$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_tm2.py --gds $(TM2_TOP_GDS) --top swe_mapper \
	    --require-shapes --report $(LAYOUT_CHECKS)/tm2/swe_mapper.rpt

# The check must fail on the bad pair of a small generated layout, and on nothing else there
check-tm2-fault:
	@echo "check-tm2-fault: two 6 um TopMetal2 lines 4 um apart over 60 um, beside legal pairs"
	@$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/tests/faults/check_tm2_fault.py --out $(LAYOUT_CHECKS)/tm2_fault \
	    --check $(PROJECT_ROOT)/scripts/check_tm2.py

# Clock-path slew at each mode and corner of the final layouts
SLEW_PARTITION_DB ?= $(CORR_RESULTS)/6_final.odb
SLEW_PARTITION_PARASITICS ?= $(CORR_BUILD)/signoff/parasitics
SLEW_TOP_DB ?= $(firstword $(wildcard $(TOP_FIX_RESULTS)/6_final.odb) $(TOP_ECO_RESULTS)/6_final.odb)
SLEW_TOP_PARASITICS ?= $(TOP_BUILD)/signoff/parasitics

# $(call clock_slew_session,NAME,MODE,CORNER,SDC,DB,SPEF,LIBS)
clock_slew_session = ( $(call laypnr_run,$(PROJECT_ROOT)/scripts/check_clock_slew.tcl,$(LAYOUT_CHECKS)/clock_slew/$(1)_$(2)_$(3).log, \
    SLEW_SDC=$(strip $(4)) SLEW_MODE=$(2) SLEW_CORNER=$(3) SLEW_DB=$(5) SLEW_SPEF=$(6) SLEW_LIBS='$(strip $(7))' \
    SLEW_REPORT=$(LAYOUT_CHECKS)/clock_slew/$(1)_$(2)_$(3).rpt) ) \
    && grep -h "^PASS\|^N/A" $(LAYOUT_CHECKS)/clock_slew/$(1)_$(2)_$(3).log || status=1;

check-clock-slew: check-clock-slew-partition check-clock-slew-top

check-clock-slew-partition:
	@mkdir -p $(LAYOUT_CHECKS)/clock_slew
	@echo "check-clock-slew: partition"
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(LAYOUT_CORNERS),$(call clock_slew_session,swe_correlator,$(mode),$(corner), \
	    $(PROJECT_ROOT)/constraints/swe_correlator_$(mode).sdc,$(SLEW_PARTITION_DB),$(SLEW_PARTITION_PARASITICS)/$(VIEWS_PVT_$(corner)).spef,$(KIT_LIB_$(corner))))) \
	exit $$status

check-clock-slew-top:
	@mkdir -p $(LAYOUT_CHECKS)/clock_slew
	@echo "check-clock-slew: top"
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,$(LAYOUT_CORNERS),$(call clock_slew_session,swe_mapper,$(mode),$(corner), \
	    $(PROJECT_ROOT)/constraints/swe_mapper_$(mode).sdc,$(SLEW_TOP_DB),$(SLEW_TOP_PARASITICS)/$(VIEWS_PVT_$(corner)).spef,$(call TOP_CORNER_LIBS,$(corner))))) \
	exit $$status

# The check must fail where a copy of the partition's constraints sets a tight limit, pass
# where a copy sets a loose one, and fail where the constraints cannot be read
SLEW_FAULT := $(LAYOUT_CHECKS)/clock_slew_fault

check-clock-slew-fault:
	@mkdir -p $(SLEW_FAULT)
	@echo "check-clock-slew-fault: a 50 ps clock-path limit on the routed partition"
	@cat $(PROJECT_ROOT)/constraints/swe_correlator_func.sdc $(PROJECT_ROOT)/tests/faults/check_clock_slew_tight.sdc \
	    > $(SLEW_FAULT)/tight.sdc
	@cat $(PROJECT_ROOT)/constraints/swe_correlator_func.sdc $(PROJECT_ROOT)/tests/faults/check_clock_slew_loose.sdc \
	    > $(SLEW_FAULT)/loose.sdc
	@env SLEW_SDC=$(SLEW_FAULT)/tight.sdc SLEW_MODE=func SLEW_CORNER=slow SLEW_DB=$(SLEW_PARTITION_DB) \
	    SLEW_SPEF=$(SLEW_PARTITION_PARASITICS)/$(VIEWS_PVT_slow).spef SLEW_LIBS=$(KIT_LIB_slow) SLEW_REPORT=$(SLEW_FAULT)/tight.rpt \
	    $(LAYPNR) -exit -no_splash $(PROJECT_ROOT)/scripts/check_clock_slew.tcl > $(SLEW_FAULT)/tight.log 2>&1; \
	    tight=$$?; grep -h "^PASS\|^FAIL\|^N/A" $(SLEW_FAULT)/tight.log; \
	env SLEW_SDC=$(SLEW_FAULT)/loose.sdc SLEW_MODE=func SLEW_CORNER=slow SLEW_DB=$(SLEW_PARTITION_DB) \
	    SLEW_SPEF=$(SLEW_PARTITION_PARASITICS)/$(VIEWS_PVT_slow).spef SLEW_LIBS=$(KIT_LIB_slow) SLEW_REPORT=$(SLEW_FAULT)/loose.rpt \
	    $(LAYPNR) -exit -no_splash $(PROJECT_ROOT)/scripts/check_clock_slew.tcl > $(SLEW_FAULT)/loose.log 2>&1; \
	    loose=$$?; grep -h "^PASS\|^FAIL\|^N/A" $(SLEW_FAULT)/loose.log; \
	env SLEW_SDC=$(SLEW_FAULT)/missing.sdc SLEW_MODE=func SLEW_CORNER=slow SLEW_REPORT=$(SLEW_FAULT)/missing.rpt \
	    $(LAYPNR) -exit -no_splash $(PROJECT_ROOT)/scripts/check_clock_slew.tcl > $(SLEW_FAULT)/missing.log 2>&1; \
	    missing=$$?; grep -h "^PASS\|^FAIL\|^N/A" $(SLEW_FAULT)/missing.log; \
	if [ $$tight -eq 1 ] && grep -q "^FAIL clock_path_slew" $(SLEW_FAULT)/tight.log \
	    && [ $$loose -eq 0 ] && grep -q "^PASS clock_path_slew" $(SLEW_FAULT)/loose.log \
	    && [ $$missing -ne 0 ] && ! grep -q "^N/A\|^PASS" $(SLEW_FAULT)/missing.log; then \
	    echo "check-clock-slew-fault: the check failed on the tight limit and the missing file, and passed the loose limit"; \
	else \
	    echo "check-clock-slew-fault: the check did not tell the limits apart (exits $$tight, $$loose, $$missing)"; exit 1; \
	fi

# Skew between levels: the top's routed database with the partitions as macros and the
# partition's own, each timed on the sign-off's extraction of that level at each corner
SKEW_TOP_DB ?= $(firstword $(wildcard $(TOP_FIX_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.odb) $(TOP_RESULTS)/6_final.odb)
SKEW_TOP_PARASITICS ?= $(TOP_BUILD)/signoff/parasitics
SKEW_PARTITION_DB ?= $(CORR_RESULTS)/6_final.odb
SKEW_PARTITION_PARASITICS ?= $(CORR_BUILD)/signoff/parasitics
SKEW_CORNERS ?= $(LAYOUT_CORNERS)
skew_top_spef = $(SKEW_TOP_PARASITICS)/$(VIEWS_PVT_$(1)).spef
skew_partition_spef = $(SKEW_PARTITION_PARASITICS)/$(VIEWS_PVT_$(1)).spef

# A check that has no extraction to read fails before it starts
# $(call skew_require,NAME,CORNERS)
skew_require = missing=0; \
    for spef in $(foreach corner,$(2),$(call skew_top_spef,$(corner)) $(call skew_partition_spef,$(corner))); do \
        [ -r $$spef ] || { echo "$(1): FAIL, the sign-off's extraction $$spef is missing; run that level's sign-off first"; missing=1; }; \
    done; [ $$missing -eq 0 ]

# $(call skew_session,FOLDER,TOP_SDC,CORNER)
# Every figure is printed whether it passed or failed, and a session that stops before its
# summary is shown with the end of its log.
skew_laypnr = env $(2) PROJECT_ROOT=$(PROJECT_ROOT) KIT_DIR=$(KIT_DIR) $(LAYPNR) -exit -no_splash $(1)
skew_session = if $(call skew_laypnr,$(PROJECT_ROOT)/scripts/check_skew_top.tcl, \
        SKEW_TOP_DB=$(SKEW_TOP_DB) SKEW_TOP_SPEF=$(call skew_top_spef,$(3)) SKEW_TOP_SDC=$(2) \
        SKEW_TOP_LIBS='$(call TOP_CORNER_LIBS,$(3))' SKEW_CORNER=$(3) SKEW_DATA=$(1)/top_$(3).tcl) > $(1)/top_$(3).log 2>&1; then \
        $(call skew_laypnr,$(PROJECT_ROOT)/scripts/check_skew.tcl, \
        SKEW_DATA=$(1)/top_$(3).tcl SKEW_PARTITION_DB=$(SKEW_PARTITION_DB) SKEW_PARTITION_SPEF=$(call skew_partition_spef,$(3)) \
        SKEW_PARTITION_SDC=$(1)/swe_correlator_pin.sdc SKEW_PARTITION_LIBS=$(KIT_LIB_$(3)) \
        SKEW_CORNER=$(3) SKEW_REPORT=$(1)/skew_$(3).rpt) > $(1)/skew_$(3).log 2>&1 || status=1; \
        grep -h "^PASS\|^FAIL\|^check_skew:" $(1)/skew_$(3).log; \
        grep -q "items passed" $(1)/skew_$(3).log \
            || { tail -5 $(1)/skew_$(3).log; echo "check-skew: the partition's session stopped at the $(3) corner, see $(1)/skew_$(3).log"; status=1; }; \
    else \
        tail -5 $(1)/top_$(3).log; echo "check-skew: the top's session stopped at the $(3) corner, see $(1)/top_$(3).log"; status=1; \
    fi;

# The partition's pin is driven by the top's tree, whose slew the check sets, so its constraints
# are read without the driving cells
skew_partition_sdc = grep -v "set_driving_cell" $(CORR_SDC_FUNC) > $(1)/swe_correlator_pin.sdc

check-skew:
	@mkdir -p $(LAYOUT_CHECKS)/skew
	@$(call skew_require,check-skew,$(SKEW_CORNERS))
	@$(call skew_partition_sdc,$(LAYOUT_CHECKS)/skew)
	@echo "check-skew: top $(SKEW_TOP_DB) with $(SKEW_TOP_PARASITICS)"
	@echo "check-skew: partition $(SKEW_PARTITION_DB) with $(SKEW_PARTITION_PARASITICS)"
	@status=0; \
	$(foreach corner,$(SKEW_CORNERS),$(call skew_session,$(LAYOUT_CHECKS)/skew,$(TOP_SDC_FUNC),$(corner))) \
	exit $$status

# The check must fail where a copy of the top's constraints delays u_corr2's clock pin, on that
# partition's figures alone
SKEW_FAULT := $(LAYOUT_CHECKS)/skew_fault

check-skew-fault:
	@mkdir -p $(SKEW_FAULT)/base $(SKEW_FAULT)/damaged
	@$(call skew_require,check-skew-fault,slow)
	@$(call skew_partition_sdc,$(SKEW_FAULT)/base)
	@$(call skew_partition_sdc,$(SKEW_FAULT)/damaged)
	@cat $(TOP_SDC_FUNC) $(PROJECT_ROOT)/tests/faults/check_skew_damage.sdc > $(SKEW_FAULT)/damaged/swe_mapper_func.sdc
	@echo "check-skew-fault: top $(SKEW_TOP_DB), slow corner, as it is and with u_corr2/clk delayed"
	@status=0; $(call skew_session,$(SKEW_FAULT)/base,$(TOP_SDC_FUNC),slow) true
	@status=0; $(call skew_session,$(SKEW_FAULT)/damaged,$(SKEW_FAULT)/damaged/swe_mapper_func.sdc,slow) true
	@tclsh $(PROJECT_ROOT)/tests/faults/check_skew_fault.tcl $(SKEW_FAULT)/base/skew_slow.log \
	    $(SKEW_FAULT)/damaged/skew_slow.log u_corr2

# The spread of the top's registers must fail where a copy of the constraints delays three of
# them, and pass as the layout is. The run is at the fast corner, where the release meets the
# 200 ps, and a third run without the partition's extraction must fail.
SKEW_SPREAD_FAULT := $(LAYOUT_CHECKS)/skew_spread_fault
SKEW_SPREAD_CORNER ?= fast

check-skew-spread-fault:
	@mkdir -p $(SKEW_SPREAD_FAULT)/base $(SKEW_SPREAD_FAULT)/damaged $(SKEW_SPREAD_FAULT)/missing
	@$(call skew_require,check-skew-spread-fault,$(SKEW_SPREAD_CORNER))
	@$(foreach run,base damaged,$(call skew_partition_sdc,$(SKEW_SPREAD_FAULT)/$(run));)
	@cat $(TOP_SDC_FUNC) $(PROJECT_ROOT)/tests/faults/check_skew_spread_damage.sdc \
	    > $(SKEW_SPREAD_FAULT)/damaged/swe_mapper_func.sdc
	@echo "check-skew-spread-fault: top $(SKEW_TOP_DB), $(SKEW_SPREAD_CORNER) corner, as it is, with three top registers delayed, and without the partition's extraction"
	@status=0; $(call skew_session,$(SKEW_SPREAD_FAULT)/base,$(TOP_SDC_FUNC),$(SKEW_SPREAD_CORNER)) true
	@status=0; $(call skew_session,$(SKEW_SPREAD_FAULT)/damaged,$(SKEW_SPREAD_FAULT)/damaged/swe_mapper_func.sdc,$(SKEW_SPREAD_CORNER)) true
	@$(MAKE) --no-print-directory check-skew LAYOUT_CHECKS=$(SKEW_SPREAD_FAULT)/missing SKEW_CORNERS=$(SKEW_SPREAD_CORNER) \
	    SKEW_PARTITION_PARASITICS=$(SKEW_SPREAD_FAULT)/missing > $(SKEW_SPREAD_FAULT)/missing/make.log 2>&1; \
	    echo $$? > $(SKEW_SPREAD_FAULT)/missing/exit
	@tclsh $(PROJECT_ROOT)/tests/faults/check_skew_spread_fault.tcl $(SKEW_SPREAD_FAULT)/base/skew_$(SKEW_SPREAD_CORNER).log \
	    $(SKEW_SPREAD_FAULT)/damaged/skew_$(SKEW_SPREAD_CORNER).log $(SKEW_SPREAD_FAULT)/missing/make.log \
	    $$(cat $(SKEW_SPREAD_FAULT)/missing/exit)
