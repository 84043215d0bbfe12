# Wire parasitics correlation against the sign-off's extraction

CORRELATION_BUILD ?= $(PROJECT_ROOT)/build/correlation
CORRELATION_THREADS ?= 4
CORRELATION_LEVELS ?= partition top
CORRELATION_MODES ?= func shift
CORRELATION_CORNERS ?= slow fast
CORRELATION_PATHS ?= 100
CORRELATION_WRITE_SPEF ?= 0
OPENROAD ?= openroad

# Sign-off corners and the extraction scale at each
CORRELATION_PVT_slow := slow_1p08V_125C
CORRELATION_PVT_fast := fast_1p32V_m40C
RC_CAP_SCALE_slow ?= 1.12
RC_CAP_SCALE_fast ?= 0.88

# Fit factors of each level, as NAME=VALUE for corner_rc.tcl (RC_WIRE_FIT_slow=0.8 ...)
CORRELATION_partition_FITS ?=
CORRELATION_top_FITS ?=

# Partition
CORRELATION_partition_NAME ?= swe_correlator
CORRELATION_partition_ODB ?= $(CORR_RESULTS)/6_final.odb
CORRELATION_partition_DEF ?= $(CORR_RESULTS)/6_final.def
CORRELATION_partition_FLOW_SPEF ?= $(CORR_RESULTS)/6_final_rcx.spef
CORRELATION_partition_SIGNOFF ?= $(CORR_BUILD)/signoff/parasitics
CORRELATION_partition_LIBS_slow ?= $(KIT_LIB_slow)
CORRELATION_partition_LIBS_fast ?= $(KIT_LIB_fast)
CORRELATION_partition_SDC_func ?= $(PROJECT_ROOT)/constraints/swe_correlator_func.sdc
CORRELATION_partition_SDC_shift ?= $(PROJECT_ROOT)/constraints/swe_correlator_shift.sdc
CORRELATION_partition_LEFS ?= $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# Top, with the partition's and the memories' views
CORRELATION_top_NAME ?= swe_mapper
CORRELATION_top_ODB ?= $(firstword $(wildcard $(TOP_FIX_RESULTS)/6_final.odb) $(TOP_ECO_RESULTS)/6_final.odb)
CORRELATION_top_DEF ?= $(basename $(CORRELATION_top_ODB)).def
CORRELATION_top_FLOW_SPEF ?= $(basename $(CORRELATION_top_ODB))_rcx.spef
CORRELATION_top_SIGNOFF ?= $(TOP_BUILD)/signoff/parasitics
CORRELATION_top_LIBS_slow ?= $(KIT_LIB_slow) $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
    $(CORR_VIEWS)/swe_correlator_slow.lib
CORRELATION_top_LIBS_fast ?= $(KIT_LIB_fast) $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
    $(CORR_VIEWS)/swe_correlator_fast.lib
CORRELATION_top_SDC_func ?= $(PROJECT_ROOT)/constraints/swe_mapper_func.sdc
CORRELATION_top_SDC_shift ?= $(PROJECT_ROOT)/constraints/swe_mapper_shift.sdc
CORRELATION_top_LEFS ?= $(CORRELATION_partition_LEFS) $(CORR_VIEWS)/swe_correlator.lef

# $(call correlation_session,LEVEL,MODE,CORNER,FLOW_SPEF,RUN)
correlation_session = $(call laypnr_run,$(PROJECT_ROOT)/scripts/correlation.tcl,$(5)/$(1)_$(2)_$(3).log, \
    CORRELATION_LEVEL=$(1) CORRELATION_MODE=$(2) CORRELATION_CORNER=$(3) \
    CORRELATION_ODB=$(CORRELATION_$(1)_ODB) CORRELATION_LIBS='$(strip $(CORRELATION_$(1)_LIBS_$(3)))' \
    CORRELATION_SDC=$(CORRELATION_$(1)_SDC_$(2)) CORRELATION_FLOW_SPEF=$(4) \
    CORRELATION_SIGNOFF_SPEF=$(CORRELATION_$(1)_SIGNOFF)/$(CORRELATION_PVT_$(3)).spef \
    CORRELATION_OUT=$(5)/$(1)_$(2)_$(3) CORRELATION_PATHS=$(CORRELATION_PATHS) \
    CORRELATION_THREADS=$(CORRELATION_THREADS) CORRELATION_WRITE_SPEF=$(CORRELATION_WRITE_SPEF) \
    RC_CAP_SCALE_slow=$(RC_CAP_SCALE_slow) RC_CAP_SCALE_fast=$(RC_CAP_SCALE_fast) $(CORRELATION_$(1)_FITS)) \
    && grep -h "^correlation: " $(5)/$(1)_$(2)_$(3).log

# $(call correlation_sessions,RUN,SPEF_KIND)
correlation_sessions = mkdir -p $(1) && \
    $(foreach level,$(CORRELATION_LEVELS),$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS), \
    echo "correlation: $(level) $(mode) $(corner)" && \
    $(call correlation_session,$(level),$(mode),$(corner),$(CORRELATION_$(level)_$(2)),$(1)) && ))) \
    echo "level,mode,corner,parasitics,item,value" > $(1)/summary.csv && \
    tail -q -n +2 $(1)/*_*_*/summary.csv >> $(1)/summary.csv && \
    echo "correlation: $(1)/summary.csv"

# Net by net, the flow's extraction against the sign-off's nominal one on the worst paths
# $(call correlation_nets,RUN,LEVEL,FLOW_SPEF)
correlation_nets = for nets in path_nets clock_nets; do \
    echo "correlation: $(2) $$nets of slow func, flow against sign-off typical"; \
    $(PYTHON) $(PROJECT_ROOT)/scripts/spef_compare.py $(3) $(CORRELATION_$(2)_SIGNOFF)/typ_1p20V_25C.spef \
        --nets $(1)/$(2)_func_slow/$$nets.txt --csv $(1)/$(2)_$$nets.csv || exit 1; done

.PHONY: correlation correlation-extraction correlation-extracted correlation-fault

# Pin the threads of the router's sessions
correlation correlation-extraction correlation-extracted: LAYPNR += -threads $(CORRELATION_THREADS)

correlation:
	@$(call correlation_sessions,$(CORRELATION_BUILD)/flow,FLOW_SPEF)
	@$(foreach level,$(CORRELATION_LEVELS),$(call correlation_nets,$(CORRELATION_BUILD)/flow,$(level),$(CORRELATION_$(level)_FLOW_SPEF)) && ) true

# The routed layout extracted again with the kit's rules, either by OpenROAD from the DEF, as the
# sign-off does, or by the router from its database with the LEF's via resistance
CORRELATION_RULES ?= $(KIT_DIR)/rcx_patterns.rules
CORRELATION_EXTRACTOR ?= openroad
CORRELATION_ENGINE ?=

# $(call correlation_extract,LEVEL,SPEF,LOG)
correlation_extract_openroad = env RCX_DEF=$(CORRELATION_$(1)_DEF) RCX_LEFS='$(strip $(CORRELATION_$(1)_LEFS))' \
    RCX_RULES=$(CORRELATION_RULES) RCX_SPEF=$(2) \
    $(OPENROAD) -no_splash -no_init -threads $(CORRELATION_THREADS) -exit $(PROJECT_ROOT)/scripts/extract_rcx.tcl > $(3) 2>&1 \
    || { tail -20 $(3); echo "correlation: extraction of $(1) failed"; exit 1; }
correlation_extract_router = $(call laypnr_run,$(TOOLS)/extract_vias.tcl,$(3), \
    RCX_ODB=$(CORRELATION_$(1)_ODB) RCX_TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(CORRELATION_RULES) RCX_SPEF=$(2) \
    RCX_ENGINE=$(CORRELATION_ENGINE))

correlation_extraction = mkdir -p $(CORRELATION_BUILD)/extraction && \
    $(foreach level,$(CORRELATION_LEVELS), \
    echo "correlation: extracting $(level) with $(CORRELATION_EXTRACTOR) $(CORRELATION_ENGINE)" && \
    $(call correlation_extract_$(CORRELATION_EXTRACTOR),$(level),$(CORRELATION_$(level)_EXTRACTED),$(CORRELATION_BUILD)/extraction/$(level).log) && \
    grep -h "^extraction: .* written" $(CORRELATION_BUILD)/extraction/$(level).log && ) true

correlation-extraction:
	@$(correlation_extraction)

# The same comparison with that extraction in place of the flow's
correlation-extracted:
	@$(correlation_extraction)
	@$(call correlation_sessions,$(CORRELATION_BUILD)/extracted,EXTRACTED)
	@$(foreach level,$(CORRELATION_LEVELS),$(call correlation_nets,$(CORRELATION_BUILD)/extracted,$(level),$(CORRELATION_$(level)_EXTRACTED)) && ) true

CORRELATION_partition_EXTRACTED = $(CORRELATION_BUILD)/extraction/$(CORRELATION_partition_NAME).spef
CORRELATION_top_EXTRACTED = $(CORRELATION_BUILD)/extraction/$(CORRELATION_top_NAME).spef

# A missing sign-off SPEF must stop the session
correlation-fault:
	@mkdir -p $(CORRELATION_BUILD)/fault
	@echo "correlation-fault: partition func slow with no sign-off SPEF"
	@if $(MAKE) --no-print-directory correlation CORRELATION_LEVELS=partition CORRELATION_MODES=func CORRELATION_CORNERS=slow \
	        CORRELATION_BUILD=$(CORRELATION_BUILD)/fault CORRELATION_partition_SIGNOFF=$(CORRELATION_BUILD)/fault/none \
	        CORRELATION_partition_ODB=$(CORRELATION_partition_ODB) CORRELATION_partition_FLOW_SPEF=$(CORRELATION_partition_FLOW_SPEF) \
	        > $(CORRELATION_BUILD)/fault/run.log 2>&1; then \
	    echo "correlation-fault: FAIL, the session passed without its input"; exit 1; \
	elif grep -h "cannot read $(CORRELATION_BUILD)/fault/none/" $(CORRELATION_BUILD)/fault/run.log; then \
	    echo "correlation-fault: PASS, the session stopped on the missing SPEF"; \
	else cat $(CORRELATION_BUILD)/fault/run.log; echo "correlation-fault: FAIL, the session stopped for another reason"; exit 1; fi
