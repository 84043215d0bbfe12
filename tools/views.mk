# swe_mapper hand-off views

VIEWS_DIR = $(PROJECT_ROOT)/build/swe_mapper/views
VIEWS_FINAL = $(PROJECT_ROOT)/build/swe_mapper/final
VIEWS_FLOW_RESULTS = $(PROJECT_ROOT)/build/swe_mapper/flow/results/ihp-sg13g2/swe_mapper
VIEWS_EXTRACTION = $(VIEWS_DIR)/extraction
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_PVT_slow := slow_1p08V_125C
VIEWS_PVT_typ := typ_1p20V_25C
VIEWS_PVT_fast := fast_1p32V_m40C
VIEWS_SRAM_LIB_slow = $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
VIEWS_SRAM_LIB_typ = $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
VIEWS_SRAM_LIB_fast = $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEWS_SRAM_LEF = $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
VIEWS_PARTITION_LEF = $(PROJECT_ROOT)/build/swe_correlator/views/swe_correlator.lef
VIEWS_LIBS = $(KIT_LIB_$(1)) $(VIEWS_SRAM_LIB_$(1)) $(PROJECT_ROOT)/build/swe_correlator/views/swe_correlator_$(1).lib
VIEWS_SDC_func = $(PROJECT_ROOT)/constraints/swe_mapper_func.sdc
VIEWS_SDC_shift = $(PROJECT_ROOT)/constraints/swe_mapper_shift.sdc
VIEWS_CHECK = $(or $(PYTHON_EXE),$(PYTHON)) $(PROJECT_ROOT)/scripts/check_views.py

.PHONY: views check-views check-views-fault

# The database that final/ was written from: the repair stage's when it ran, else the routed one
define views_database
	@mkdir -p $(VIEWS_DIR)
	@rm -f $(VIEWS_DIR)/source
	@for variant in fix eco base; do \
	    if [ -f $(VIEWS_FLOW_RESULTS)/$$variant/6_final.def ] \
	        && cmp -s $(VIEWS_FLOW_RESULTS)/$$variant/6_final.def $(VIEWS_FINAL)/swe_mapper.def; then \
	        echo $(VIEWS_FLOW_RESULTS)/$$variant/6_final.odb > $(VIEWS_DIR)/source; break; \
	    fi; \
	done
	@[ -s $(VIEWS_DIR)/source ] \
	    || { echo "views: $(VIEWS_FINAL)/swe_mapper.def matches neither 6_final.def of the flow"; exit 1; }
	@echo "views: routed database $$(cat $(VIEWS_DIR)/source)"
endef

# Liberty view of one corner, and the constraints of each mode at that corner
define views_corner
	@echo "views: Liberty view, $(1) corner"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/swe_mapper/views_timing.tcl,$(VIEWS_DIR)/lib_$(1).log, \
	    VIEW_LIBS='$(call VIEWS_LIBS,$(1))' STAGE_ODB=$$(cat $(VIEWS_DIR)/source) \
	    STAGE_SPEF=$(VIEWS_DIR)/swe_mapper_$(1).spef STAGE_SDC=$(VIEWS_DIR)/swe_mapper_views.sdc \
	    VIEW_CORNER=$(1) VIEW_OUT=$(VIEWS_DIR)/swe_mapper_$(1).lib)
	@grep -h "^timing view: $(1)" $(VIEWS_DIR)/lib_$(1).log
	$(foreach mode,$(VIEWS_MODES),$(call views_constraints,$(1),$(mode)))

endef

define views_constraints
	@echo "views: $(2) constraints, $(1) corner"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/swe_mapper/views_sdc.tcl,$(VIEWS_DIR)/sdc_$(2)_$(1).log, \
	    VIEW_LIBS='$(call VIEWS_LIBS,$(1))' STAGE_ODB=$$(cat $(VIEWS_DIR)/source) \
	    STAGE_SPEF=$(VIEWS_DIR)/swe_mapper_$(1).spef STAGE_SDC=$(VIEWS_SDC_$(2)) \
	    VIEW_OUT=$(VIEWS_DIR)/swe_mapper_$(2)_$(1).sdc)

endef

# Partitions and SRAMs in the assembled GDS
define views_gds
	@$(VIEWS_CHECK) gds --gds $(VIEWS_DIR)/swe_mapper.gds --def $(VIEWS_FINAL)/swe_mapper.def --cell swe_mapper \
	    --cell-lef $(VIEWS_SRAM_LEF) $(VIEWS_PARTITION_LEF) --macros swe_correlator RM_IHPSG13_1P_256x64_c2_bm_bist
endef

views:
	$(views_database)
	@echo "views: GDS and netlist from $(VIEWS_FINAL)"
	@cp $(VIEWS_FINAL)/swe_mapper.gds $(VIEWS_FINAL)/swe_mapper.v $(VIEWS_DIR)/
	$(views_gds)
	@echo "views: parasitics of each corner, extracted by the sign-off command"
	@cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/swe_mapper.toml --only parasitics --out $(VIEWS_EXTRACTION) > $(VIEWS_DIR)/extraction.log 2>&1 \
	    || { tail -20 $(VIEWS_DIR)/extraction.log; echo "views: extraction failed, see $(VIEWS_DIR)/extraction.log"; exit 1; }
	@grep -h "parasitics" $(VIEWS_DIR)/extraction.log | grep -v "^signoff"
	@$(foreach corner,$(VIEWS_CORNERS),cp $(VIEWS_EXTRACTION)/parasitics/$(VIEWS_PVT_$(corner)).spef \
	    $(VIEWS_DIR)/swe_mapper_$(corner).spef && ) true
	@echo "views: LEF abstract"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/write_abstract.tcl,$(VIEWS_DIR)/lef.log, \
	    STAGE_ODB=$$(cat $(VIEWS_DIR)/source) VIEW_LEF=$(VIEWS_DIR)/swe_mapper.lef \
	    VIEW_CLOSED_LAYERS="Metal1 Metal2 Metal3 Metal4 Metal5")
	@grep -h "^abstract:" $(VIEWS_DIR)/lef.log
	@grep -v "set_driving_cell" $(VIEWS_SDC_func) > $(VIEWS_DIR)/swe_mapper_views.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_corner,$(corner)))
	@ls -l $(VIEWS_DIR)/swe_mapper.gds $(VIEWS_DIR)/swe_mapper.lef $(VIEWS_DIR)/swe_mapper.v \
	    $(VIEWS_DIR)/swe_mapper_*.lib $(VIEWS_DIR)/swe_mapper_*.spef $(VIEWS_DIR)/swe_mapper_*_*.sdc
	@echo "views: done in $(VIEWS_DIR)"

# View check
# Each corner's Liberty view is held against the routed top, timed at that corner from the same
# constraints, at the input slew and output load below. A figure may differ by the table's
# interpolation bound, 1 ps of rounding and 0.2 ps per ps of input slew. The last term covers the
# views' own error at the tables' points, where no interpolation enters: setup at a data pin drifts
# by 0.13 ps per ps of that pin's slew at every corner, and clock to output stays within 10 ps.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_CHECK_SLEW := 0.05
VIEWS_CHECK_LOAD := 0.010
VIEWS_CHECK_ROUNDING := 0.001
VIEWS_CHECK_DRIFT := 0.2
VIEWS_CHECK_PARTS := check-views-gds check-views-abstract $(addprefix check-views-,$(VIEWS_CORNERS)) \
    $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),check-views-sdc-$(mode)-$(corner)))
VIEWS_FAULT_PIN := in_data[5]
VIEWS_FAULT_SHIFT := 0.05

.PHONY: $(VIEWS_CHECK_PARTS)

check-views:
	@[ -s $(VIEWS_DIR)/source ] || { echo "FAIL check-views: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	@cmp -s $(VIEWS_DIR)/swe_mapper.v $(VIEWS_FINAL)/swe_mapper.v \
	    || { echo "FAIL check-views: the views are older than $(VIEWS_FINAL), run make views again"; exit 1; }
	@$(MAKE) --no-print-directory -k $(VIEWS_CHECK_PARTS); status=$$?; \
	    if [ $$status -eq 0 ]; then echo "check-views: PASS"; else echo "check-views: FAIL"; fi; exit $$status

check-views-gds:
	$(views_gds)

check-views-abstract:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "check-views: abstract read back by the router"
	@$(call laypnr_run,$(PROJECT_ROOT)/scripts/check_views.tcl,$(VIEWS_CHECK_DIR)/readback.log, \
	    CHECK_JOB=lef CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(VIEWS_DIR)/swe_mapper.lef CHECK_CELL=swe_mapper \
	    CHECK_OUT=$(VIEWS_CHECK_DIR)/readback.tsv)
	@grep -h "^check views:" $(VIEWS_CHECK_DIR)/readback.log
	@$(VIEWS_CHECK) abstract --lef $(VIEWS_DIR)/swe_mapper.lef --readback $(VIEWS_CHECK_DIR)/readback.tsv \
	    --def $(VIEWS_FINAL)/swe_mapper.def --cell swe_mapper \
	    --cell-lef $(KIT_CELL_LEF) $(VIEWS_SRAM_LEF) $(VIEWS_PARTITION_LEF) --closed Metal1 Metal2 Metal3 Metal4 Metal5

# Port timing of the routed top at one corner, and the comparison with that corner's view
define views_check_corner
check-views-$(1):
	@mkdir -p $$(VIEWS_CHECK_DIR)
	@echo "check-views: routed top at the $(1) corner"
	@$$(call laypnr_run,$$(PROJECT_ROOT)/scripts/check_views.tcl,$$(VIEWS_CHECK_DIR)/reference_$(1).log, \
	    CHECK_JOB=timing CHECK_CORNER=$(1) CHECK_SLEW=$$(VIEWS_CHECK_SLEW) CHECK_LOAD=$$(VIEWS_CHECK_LOAD) \
	    CHECK_OUT=$$(VIEWS_CHECK_DIR)/reference_$(1).tsv VIEW_LIBS='$$(call VIEWS_LIBS,$(1))' \
	    STAGE_ODB=$$$$(cat $$(VIEWS_DIR)/source) STAGE_SPEF=$$(VIEWS_DIR)/swe_mapper_$(1).spef \
	    STAGE_SDC=$$(VIEWS_DIR)/swe_mapper_views.sdc CHECK_LIBERTY=$$(VIEWS_DIR)/swe_mapper_$(1).lib)
	@grep -h "^check views:" $$(VIEWS_CHECK_DIR)/reference_$(1).log
	@$$(VIEWS_CHECK) timing --liberty $$(VIEWS_DIR)/swe_mapper_$(1).lib --reference $$(VIEWS_CHECK_DIR)/reference_$(1).tsv \
	    --sdc $$(VIEWS_DIR)/swe_mapper_views.sdc --corner $(1) \
	    --rounding $$(VIEWS_CHECK_ROUNDING) --drift $$(VIEWS_CHECK_DRIFT)
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_check_corner,$(corner))))

# The written constraints of one mode must time the routed top as the project's own do
define views_check_constraints
check-views-sdc-$(2)-$(1):
	@mkdir -p $$(VIEWS_CHECK_DIR)
	@echo "check-views: $(2) constraints as written, $(1) corner"
	@$$(foreach source,project written,$$(call laypnr_run,$$(PROJECT_ROOT)/scripts/check_views.tcl, \
	    $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_$$(source).log, \
	    CHECK_JOB=sdc VIEW_LIBS='$$(call VIEWS_LIBS,$(1))' STAGE_ODB=$$$$(cat $$(VIEWS_DIR)/source) \
	    STAGE_SPEF=$$(VIEWS_DIR)/swe_mapper_$(1).spef CHECK_OUT=$$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_$$(source).txt \
	    STAGE_SDC=$$(if $$(filter project,$$(source)),$$(VIEWS_SDC_$(2)),$$(VIEWS_DIR)/swe_mapper_$(2)_$(1).sdc)) && ) true
	@if cmp -s $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_project.txt $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_written.txt; then \
	    echo "check-views: $(2) $(1): $$$$(paste -sd ' ' $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_written.txt | sed 's/ \(max\|min\)/, \1/g'), as the project's constraints"; \
	else \
	    echo "FAIL check-views: $(2) constraints as written at the $(1) corner time the routed top otherwise"; \
	    diff $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_project.txt $$(VIEWS_CHECK_DIR)/sdc_$(2)_$(1)_written.txt; exit 1; \
	fi
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_check_constraints,$(corner),$(mode)))))

# The check must fail on damaged copies: one setup arc of the slow view shifted, a pin removed
# from the abstract and another pin's gate area doubled, an SRAM emptied in the GDS, and the
# written functional constraints without their derates
VIEWS_FAULT_DIR = $(VIEWS_DIR)/fault

check-views-fault: check-views-slow check-views-sdc-func-slow
	@mkdir -p $(VIEWS_FAULT_DIR)
	@echo "check-views-fault: slow view with one setup arc shifted"
	@$(VIEWS_CHECK) damage --kind liberty --view $(VIEWS_DIR)/swe_mapper_slow.lib --out $(VIEWS_FAULT_DIR)/swe_mapper_slow.lib \
	    --name '$(VIEWS_FAULT_PIN)' --arc setup_rising --shift $(VIEWS_FAULT_SHIFT)
	@$(VIEWS_CHECK) timing --liberty $(VIEWS_FAULT_DIR)/swe_mapper_slow.lib \
	    --reference $(VIEWS_CHECK_DIR)/reference_slow.tsv --sdc $(VIEWS_DIR)/swe_mapper_views.sdc --corner slow \
	    --rounding $(VIEWS_CHECK_ROUNDING) --drift $(VIEWS_CHECK_DRIFT) > $(VIEWS_FAULT_DIR)/timing.log 2>&1; \
	    status=$$?; grep -h "^FAIL\|passed," $(VIEWS_FAULT_DIR)/timing.log; \
	    if [ $$status -eq 1 ] && grep -qF "FAIL timing slow: $(VIEWS_FAULT_PIN) setup" $(VIEWS_FAULT_DIR)/timing.log; then \
	        echo "check-views-fault: the check caught the shifted setup arc of $(VIEWS_FAULT_PIN)"; \
	    else \
	        echo "check-views-fault: the check missed the shifted arc"; exit 1; \
	    fi
	@echo "check-views-fault: abstract with a pin removed and a gate area doubled"
	@$(VIEWS_CHECK) damage --kind lef --view $(VIEWS_DIR)/swe_mapper.lef --out $(VIEWS_FAULT_DIR)/swe_mapper.lef \
	    --name '$(VIEWS_FAULT_PIN)' --drop out_valid
	@$(call laypnr_run,$(PROJECT_ROOT)/scripts/check_views.tcl,$(VIEWS_FAULT_DIR)/readback.log, \
	    CHECK_JOB=lef CHECK_TECH_LEF=$(KIT_TECH_LEF) CHECK_LEF=$(VIEWS_FAULT_DIR)/swe_mapper.lef CHECK_CELL=swe_mapper \
	    CHECK_OUT=$(VIEWS_FAULT_DIR)/readback.tsv)
	@$(VIEWS_CHECK) abstract --lef $(VIEWS_FAULT_DIR)/swe_mapper.lef --readback $(VIEWS_FAULT_DIR)/readback.tsv \
	    --def $(VIEWS_FINAL)/swe_mapper.def --cell swe_mapper \
	    --cell-lef $(KIT_CELL_LEF) $(VIEWS_SRAM_LEF) $(VIEWS_PARTITION_LEF) --closed Metal1 Metal2 Metal3 Metal4 Metal5 \
	    > $(VIEWS_FAULT_DIR)/abstract.log 2>&1; \
	    status=$$?; grep -h "^FAIL\|passed," $(VIEWS_FAULT_DIR)/abstract.log; \
	    if [ $$status -eq 1 ] && grep -qF "FAIL abstract: port out_valid has no pin" $(VIEWS_FAULT_DIR)/abstract.log \
	        && grep -qF "FAIL abstract: $(VIEWS_FAULT_PIN): abstract gives gate" $(VIEWS_FAULT_DIR)/abstract.log; then \
	        echo "check-views-fault: the check caught the missing pin and the wrong gate area"; \
	    else \
	        echo "check-views-fault: the check missed the damaged abstract"; exit 1; \
	    fi
	@echo "check-views-fault: GDS with an empty SRAM"
	@$(VIEWS_CHECK) damage --kind gds --view $(VIEWS_DIR)/swe_mapper.gds --out $(VIEWS_FAULT_DIR)/swe_mapper.gds \
	    --name RM_IHPSG13_1P_256x64_c2_bm_bist
	@$(VIEWS_CHECK) gds --gds $(VIEWS_FAULT_DIR)/swe_mapper.gds --def $(VIEWS_FINAL)/swe_mapper.def --cell swe_mapper \
	    --cell-lef $(VIEWS_SRAM_LEF) $(VIEWS_PARTITION_LEF) --macros swe_correlator RM_IHPSG13_1P_256x64_c2_bm_bist \
	    > $(VIEWS_FAULT_DIR)/gds.log 2>&1; \
	    status=$$?; grep -h "^FAIL\|passed," $(VIEWS_FAULT_DIR)/gds.log; \
	    if [ $$status -eq 1 ] && grep -qF "FAIL gds: RM_IHPSG13_1P_256x64_c2_bm_bist is empty" $(VIEWS_FAULT_DIR)/gds.log; then \
	        echo "check-views-fault: the check caught the empty SRAM"; \
	    else \
	        echo "check-views-fault: the check missed the empty SRAM"; exit 1; \
	    fi
	@rm -f $(VIEWS_FAULT_DIR)/swe_mapper.gds
	@echo "check-views-fault: functional constraints as written, without their derates"
	@grep -v "set_timing_derate" $(VIEWS_DIR)/swe_mapper_func_slow.sdc > $(VIEWS_FAULT_DIR)/swe_mapper_func_slow.sdc
	@$(call laypnr_run,$(PROJECT_ROOT)/scripts/check_views.tcl,$(VIEWS_FAULT_DIR)/sdc.log, \
	    CHECK_JOB=sdc VIEW_LIBS='$(call VIEWS_LIBS,slow)' STAGE_ODB=$$(cat $(VIEWS_DIR)/source) \
	    STAGE_SPEF=$(VIEWS_DIR)/swe_mapper_slow.spef CHECK_OUT=$(VIEWS_FAULT_DIR)/sdc.txt \
	    STAGE_SDC=$(VIEWS_FAULT_DIR)/swe_mapper_func_slow.sdc)
	@if cmp -s $(VIEWS_CHECK_DIR)/sdc_func_slow_project.txt $(VIEWS_FAULT_DIR)/sdc.txt; then \
	    echo "check-views-fault: the check missed the constraints without derates"; exit 1; \
	else \
	    diff $(VIEWS_CHECK_DIR)/sdc_func_slow_project.txt $(VIEWS_FAULT_DIR)/sdc.txt || true; \
	    echo "check-views-fault: the check caught the constraints without derates"; \
	fi
	@echo "check-views-fault: PASS"
