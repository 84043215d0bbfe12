# swe_correlator partition targets

# Set CORR_FROM=floorplan, place, cts or route to run again from that stage.
CORR_BUILD := $(PROJECT_ROOT)/build/swe_correlator
CORR_CONFIG := $(PROJECT_ROOT)/flow/swe_correlator/config.mk
CORR_RTL ?= $(PROJECT_ROOT)/rtl/common/swe_pkg.sv \
            $(filter-out %/swe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
            $(sort $(wildcard $(PROJECT_ROOT)/rtl/corr/*.sv))
CORR_SDC_FUNC := $(PROJECT_ROOT)/constraints/swe_correlator_func.sdc
CORR_SDC_SHIFT := $(PROJECT_ROOT)/constraints/swe_correlator_shift.sdc
CORR_NETLIST := $(CORR_BUILD)/synth/swe_correlator.v
CORR_FLOW := $(CORR_BUILD)/flow
CORR_RESULTS := $(call orfs_results,swe_correlator,$(CORR_FLOW))
CORR_REPORTS := $(CORR_BUILD)/reports
CORR_VIEWS := $(CORR_BUILD)/views
CORR_FLOORPLAN_INPUTS := $(CORR_CONFIG) $(CORR_SDC_FUNC) \
    $(addprefix $(PROJECT_ROOT)/flow/swe_correlator/,floorplan.tcl pin_order.txt pdn.tcl fastroute.tcl) \
    $(addprefix $(PROJECT_ROOT)/flow/common/,tracks.tcl place_pins.tcl scan_swap.tcl corner_rc.tcl)
CORR_PLACE_INPUTS := $(PROJECT_ROOT)/flow/swe_correlator/first_place.tcl \
    $(addprefix $(PROJECT_ROOT)/flow/common/,scan_stitch.tcl scan_enable_tree.tcl case_port_buffers.tcl spare_cells.tcl)

.PHONY: partition-synth partition-synth-lanes4 partition-floorplan partition-place partition-views \
        partition-cts partition-route partition-final partition-signoff \
        partition-eqcheck-synth partition-eqcheck-place partition-early ci-partition partition-clean

# Synthesis
partition-synth: $(CORR_NETLIST)

$(CORR_NETLIST): $(CORR_RTL) $(CORR_SDC_FUNC) $(TOOLS)/synth.tcl $(TOOLS)/flow.mk
	@echo "partition: synthesis of swe_correlator"
	@$(call gatesyn_run,swe_correlator,$(CORR_RTL),$(CORR_SDC_FUNC),$(CORR_BUILD)/synth,,rst_n)
	@grep -h "FLOW-040" $(CORR_BUILD)/synth/synth.log

partition-synth-lanes4: $(CORR_BUILD)/synth_lanes4/swe_correlator.v

$(CORR_BUILD)/synth_lanes4/swe_correlator.v: $(CORR_RTL) $(CORR_SDC_FUNC) $(TOOLS)/synth.tcl $(TOOLS)/flow.mk
	@echo "partition: synthesis of swe_correlator at LAG_LANES = 4"
	@$(call gatesyn_run,swe_correlator,$(CORR_RTL),$(CORR_SDC_FUNC),$(CORR_BUILD)/synth_lanes4,LAG_LANES=4,rst_n)
	@grep -h "FLOW-040" $(CORR_BUILD)/synth_lanes4/synth.log

# Flow inputs: a new netlist starts the flow again from its first stage
$(CORR_RESULTS)/1_2_yosys.v: $(CORR_NETLIST) $(CORR_SDC_FUNC)
	@echo "partition: flow starts from the new netlist"
	@mkdir -p $(CORR_RESULTS)
	@rm -f $(CORR_RESULTS)/1_synth.odb $(CORR_RESULTS)/1_synth.sdc
	@cp $(CORR_NETLIST) $@
	@cp $(CORR_SDC_FUNC) $(CORR_RESULTS)/1_2_yosys.sdc

# Stage inputs that the stock flow does not track
$(CORR_BUILD)/floorplan.inputs: $(CORR_FLOORPLAN_INPUTS) $(CORR_RESULTS)/1_2_yosys.v
	@rm -f $(CORR_RESULTS)/2_1_floorplan.odb
	@touch $@

$(CORR_BUILD)/place.inputs: $(CORR_PLACE_INPUTS) $(CORR_BUILD)/floorplan.inputs
	@rm -f $(CORR_RESULTS)/3_1_place_gp_skip_io.odb
	@touch $@

ifneq ($(CORR_FROM),)
CORR_RESTART := rm -f $(CORR_BUILD)/$(CORR_FROM).inputs
endif

partition-floorplan: $(CORR_RESULTS)/1_2_yosys.v
	@$(CORR_RESTART)
	@$(MAKE) --no-print-directory $(CORR_BUILD)/floorplan.inputs
	@echo "partition: floorplan"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),floorplan) > $(CORR_BUILD)/floorplan.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/floorplan.log; exit 1; }
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),2_floorplan.odb.def) > /dev/null
	@cp $(CORR_RESULTS)/2_floorplan.odb.def $(CORR_BUILD)/floorplan.def
	@grep -h "^pin order: \|^scan swap: " $(CORR_BUILD)/floorplan.log || true
	@echo "partition: floorplan saved as $(CORR_BUILD)/floorplan.def"

partition-place: partition-floorplan
	@$(MAKE) --no-print-directory $(CORR_BUILD)/place.inputs
	@echo "partition: placement"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),place) > $(CORR_BUILD)/place.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/place.log; exit 1; }
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),3_place.odb.def 3_place.odb.v) > /dev/null
	@cp $(CORR_RESULTS)/3_place.odb.def $(CORR_BUILD)/placed.def
	@cp $(CORR_RESULTS)/3_place.odb.v $(CORR_BUILD)/placed.v
	@grep -h "^scan stitch: chain\|^scan enable tree: [0-9]" $(CORR_BUILD)/place.log || true
	@echo "partition: placement saved as $(CORR_BUILD)/placed.def"
	@mkdir -p $(CORR_REPORTS)
	@echo "partition: timing after placement, slow corner"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/stage_timing.tcl,$(CORR_REPORTS)/place_timing.log, \
	    STAGE_ODB=$(CORR_RESULTS)/3_place.odb STAGE_SDC=$(CORR_SDC_FUNC) STAGE_LIB=$(KIT_LIB_slow) \
	    REPORT_PREFIX=$(CORR_REPORTS)/place)
	@grep -h "^stage timing" $(CORR_REPORTS)/place_timing.log

# Targets that read the placed database run the placement first, unless CI has just run it
CORR_PLACED ?= partition-place

# Stage timing with the clock tree, slow corner
CORR_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF)

# $(call corr_tree_timing,ODB,NAME,ROUTED[,SPEF])
# A routed stage is timed on the OpenROAD extraction of its DEF, written to SPEF first
define corr_tree_timing
	@echo "partition: timing after $(2), slow corner"
	$(if $(4),@$(call rcx_run,$(basename $(1)).def,$(CORR_LEFS),$(4),$(CORR_REPORTS)/$(2)_extraction.log))
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/tree_timing.tcl,$(CORR_REPORTS)/$(2)_timing.log, \
	    STAGE_ODB=$(1) STAGE_SDC=$(CORR_SDC_FUNC) STAGE_LIB=$(KIT_LIB_slow) STAGE_ROUTED=$(3) STAGE_SPEF=$(4) \
	    RC_CORNER=slow REPORT_PREFIX=$(CORR_REPORTS)/$(2))
	@grep -h "^stage timing" $(CORR_REPORTS)/$(2)_timing.log
endef

$(CORR_BUILD)/cts.inputs: $(CORR_CONFIG) $(CORR_SDC_FUNC) $(PROJECT_ROOT)/flow/common/post_cts.tcl $(CORR_BUILD)/place.inputs
	@rm -f $(CORR_RESULTS)/4_1_cts.odb
	@touch $@

$(CORR_BUILD)/route.inputs: $(PROJECT_ROOT)/flow/swe_correlator/fastroute.tcl $(CORR_BUILD)/cts.inputs
	@rm -f $(CORR_RESULTS)/5_1_grt.odb
	@touch $@

# Clock tree, then the hook's timing repair against the built tree
partition-cts: $(CORR_PLACED)
	@$(MAKE) --no-print-directory $(CORR_BUILD)/cts.inputs
	@echo "partition: clock tree"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),cts) > $(CORR_BUILD)/cts.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/cts.log; exit 1; }
	@mkdir -p $(CORR_REPORTS)
	$(call corr_tree_timing,$(CORR_RESULTS)/4_cts.odb,cts,0)

# Global route with repair and antenna repair, detailed route, fill
partition-route: partition-cts
	@$(MAKE) --no-print-directory $(CORR_BUILD)/route.inputs
	@echo "partition: global route"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),grt) > $(CORR_BUILD)/grt.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/grt.log; exit 1; }
	$(call corr_tree_timing,$(CORR_RESULTS)/5_1_grt.odb,grt,1)
	@echo "partition: detailed route and fill"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),route) > $(CORR_BUILD)/route.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/route.log; exit 1; }
	@grep -h "Total wire length\|Number of violations\|Final number of vias" $(CORR_BUILD)/route.log | tail -3 || true

# Final report, DEF, netlist and GDS
partition-final: partition-route
	@echo "partition: final report and GDS"
	@$(call orfs,$(CORR_CONFIG),$(CORR_FLOW),finish) > $(CORR_BUILD)/final.log 2>&1 \
	    || { tail -30 $(CORR_BUILD)/final.log; exit 1; }
	@mkdir -p $(CORR_BUILD)/final
	@cp $(CORR_RESULTS)/6_final.def $(CORR_BUILD)/final/swe_correlator.def
	@cp $(CORR_RESULTS)/6_final.v $(CORR_BUILD)/final/swe_correlator.v
	@cp $(CORR_RESULTS)/6_final.gds $(CORR_BUILD)/final/swe_correlator.gds
	$(call corr_tree_timing,$(CORR_RESULTS)/6_final.odb,final,1,$(CORR_RESULTS)/6_final_rcx.spef)
	@echo "partition: final DEF and GDS in $(CORR_BUILD)/final"

# Whole sign-off of the routed partition
partition-signoff:
	@$(SIGNOFF) run signoff/swe_correlator.toml --out $(CORR_BUILD)/signoff $(SIGNOFF_ARGS)

# Abstract for the top, from the routed database once it is newer than the placed one, from the
# placed database until then. Each Liberty view is written in a session of its own, from
# constraints without the slow library's driving cells. A routed database is timed on the
# sign-off's own extraction of each corner, a placed one on the corner's estimates.
CORR_PLACED_ODB := $(CORR_RESULTS)/3_place.odb
CORR_ROUTED_ODB := $(CORR_RESULTS)/6_final.odb
CORR_EXTRACTION := $(CORR_VIEWS)/extraction
CORR_PVT_slow := slow_1p08V_125C
CORR_PVT_typ := typ_1p20V_25C
CORR_PVT_fast := fast_1p32V_m40C
CORR_VIEW_SPEF = $(CORR_EXTRACTION)/parasitics/$(CORR_PVT_$(1)).spef

define corr_timing_view
	@echo "partition: Liberty view, $(1) corner"
	@if [ $(CORR_ROUTED_ODB) -nt $(CORR_PLACED_ODB) ]; then \
	    $(call laypnr_run,$(PROJECT_ROOT)/flow/common/write_routed_view.tcl,$(CORR_VIEWS)/lib_$(1).log, \
	        STAGE_ODB=$(CORR_ROUTED_ODB) STAGE_SPEF=$(call CORR_VIEW_SPEF,$(1)) STAGE_SDC=$(CORR_VIEWS)/swe_correlator_views.sdc \
	        VIEW_CORNER=$(1) VIEW_LIB=$(KIT_LIB_$(1)) VIEW_OUT=$(CORR_VIEWS)/swe_correlator_$(1).lib); \
	else \
	    $(call laypnr_run,$(PROJECT_ROOT)/flow/common/write_timing_view.tcl,$(CORR_VIEWS)/lib_$(1).log, \
	        STAGE_ODB=$(CORR_PLACED_ODB) STAGE_SDC=$(CORR_VIEWS)/swe_correlator_views.sdc \
	        VIEW_CORNER=$(1) VIEW_LIB=$(KIT_LIB_$(1)) VIEW_OUT=$(CORR_VIEWS)/swe_correlator_$(1).lib); \
	fi
	@grep -h "^timing view" $(CORR_VIEWS)/lib_$(1).log

endef

# Budget view for the top's own repair: each budgeted port's late arc grows by the slack that
# the port leaves under its functional budget, so that the top meets its side of each budget
define corr_budget_view
	@echo "partition: port slack and budget view, $(1) corner"
	@if [ $(CORR_ROUTED_ODB) -nt $(CORR_PLACED_ODB) ]; then spef=$(call CORR_VIEW_SPEF,$(1)); else spef=; fi; \
	    $(call laypnr_run,$(PROJECT_ROOT)/flow/common/write_port_slack.tcl,$(CORR_VIEWS)/slack_$(1).log, \
	        STAGE_ODB=$$(cat $(CORR_VIEWS)/source) STAGE_SPEF=$$spef STAGE_SDC=$(CORR_SDC_FUNC) RC_CORNER=$(1) \
	        VIEW_LIB=$(KIT_LIB_$(1)) SLACK_OUT=$(CORR_VIEWS)/port_slack_$(1).csv)
	@grep -h "^port slack" $(CORR_VIEWS)/slack_$(1).log
	@$(PYTHON) $(PROJECT_ROOT)/scripts/budget_view.py --lib $(CORR_VIEWS)/swe_correlator_$(1).lib \
	    --slack $(CORR_VIEWS)/port_slack_$(1).csv --config $(PROJECT_ROOT)/signoff/swe_correlator.toml --mode func \
	    --out $(CORR_VIEWS)/swe_correlator_$(1)_budget.lib

endef

partition-views: $(CORR_PLACED)
	@mkdir -p $(CORR_VIEWS)
	@grep -v "set_driving_cell" $(CORR_SDC_FUNC) > $(CORR_VIEWS)/swe_correlator_views.sdc
	@if [ $(CORR_ROUTED_ODB) -nt $(CORR_PLACED_ODB) ]; then \
	    echo "partition: views from the routed database"; \
	    echo $(CORR_ROUTED_ODB) > $(CORR_VIEWS)/source; \
	    cp $(CORR_RESULTS)/6_final.gds $(CORR_VIEWS)/swe_correlator.gds; \
	    echo "partition: parasitics of each corner, extracted by the sign-off command"; \
	    cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/swe_correlator.toml --only parasitics --out $(CORR_EXTRACTION) \
	        > $(CORR_VIEWS)/extraction.log 2>&1 \
	        || { tail -20 $(CORR_VIEWS)/extraction.log; echo "partition: extraction failed, see $(CORR_VIEWS)/extraction.log"; exit 1; }; \
	    ls $(call CORR_VIEW_SPEF,slow) $(call CORR_VIEW_SPEF,typ) $(call CORR_VIEW_SPEF,fast) > /dev/null || exit 1; \
	else \
	    echo "partition: views from the placed database"; \
	    echo $(CORR_PLACED_ODB) > $(CORR_VIEWS)/source; \
	    rm -f $(CORR_VIEWS)/swe_correlator.gds; \
	fi
	@echo "partition: LEF abstract"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/write_abstract.tcl,$(CORR_VIEWS)/lef.log, \
	    STAGE_ODB=$$(cat $(CORR_VIEWS)/source) VIEW_LEF=$(CORR_VIEWS)/swe_correlator.lef \
	    VIEW_CLOSED_LAYERS="Metal1 Metal2 Metal3 Metal4")
	$(foreach corner,slow typ fast,$(call corr_timing_view,$(corner)))
	$(foreach corner,slow fast,$(call corr_budget_view,$(corner)))
	@ls -l $(CORR_VIEWS)/swe_correlator.lef $(CORR_VIEWS)/swe_correlator_*.lib
	@[ ! -f $(CORR_VIEWS)/swe_correlator.gds ] || ls -l $(CORR_VIEWS)/swe_correlator.gds

# Equivalence, in functional mode: test_mode 0 keeps the reset synchronizers in the reset path
CORR_EQ_CONSTANTS := test_mode: 0

partition-eqcheck-synth: $(CORR_NETLIST)
	@$(call eqcheck_run,$(CORR_BUILD)/eqcheck/synth,swe_correlator,$(CORR_NETLIST),$(CORR_BUILD)/synth/stages,0,,$(CORR_RTL),$(CORR_EQ_CONSTANTS))

partition-eqcheck-place: $(CORR_PLACED)
	@$(call eqcheck_run,$(CORR_BUILD)/eqcheck/place,swe_correlator,$(CORR_BUILD)/placed.v,$(CORR_BUILD)/synth/stages,1,,$(CORR_RTL),$(CORR_EQ_CONSTANTS))

# Early sign-off on the placed DEF
partition-early: $(CORR_PLACED)
	@echo "partition: signoff early checks"
	@$(SIGNOFF) run signoff/swe_correlator.toml --early $(CORR_BUILD)/placed.def --out $(CORR_BUILD)/early

# CI: synthesis, the flow through global placement and its checks, equivalence, early sign-off
ci-partition:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory partition-place && \
	echo "partition: checking the flow's logs and reports" && \
	$(call laypnr_run,$(PROJECT_ROOT)/flow/common/stage_checks.tcl,$(CORR_REPORTS)/place_checks.log, \
	    STAGE_ODB=$(CORR_RESULTS)/3_place.odb STAGE_SDC=$(CORR_SDC_FUNC) STAGE_LIB=$(KIT_LIB_slow) \
	    REPORT_PREFIX=$(CORR_REPORTS)/place CHECK_SCAN="2 scan_in scan_out SCD Q *sync*.stage1*") && \
	sh $(TOOLS)/check_flow.sh $(CORR_BUILD)/synth $(CORR_FLOW)/logs/ihp-sg13g2/swe_correlator/base $(CORR_REPORTS)/place && \
	$(MAKE) --no-print-directory partition-spare-chain-fault && \
	$(MAKE) --no-print-directory partition-eqcheck-place CORR_PLACED= && \
	$(MAKE) --no-print-directory partition-early CORR_PLACED= && \
	echo "partition: CI passed in $$(( $$(date +%s) - start )) s"

# The flow's scan check must fail on a placed database with a spare flip-flop on a chain
CORR_SPARE_FAULT := $(CORR_BUILD)/spare_fault

partition-spare-chain-fault:
	@mkdir -p $(CORR_SPARE_FAULT)
	@$(call laypnr_run,$(PROJECT_ROOT)/tests/faults/spare_chain_damage.tcl,$(CORR_SPARE_FAULT)/damage.log, \
	    FAULT_IN=$(CORR_RESULTS)/3_place.odb FAULT_OUT=$(CORR_SPARE_FAULT)/damaged.odb)
	@grep -h "^fault:" $(CORR_SPARE_FAULT)/damage.log
	@rm -f $(CORR_SPARE_FAULT)/place_checks.rpt
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/stage_checks.tcl,$(CORR_SPARE_FAULT)/check.log, \
	    STAGE_ODB=$(CORR_SPARE_FAULT)/damaged.odb STAGE_SDC=$(CORR_SDC_FUNC) STAGE_LIB=$(KIT_LIB_slow) \
	    REPORT_PREFIX=$(CORR_SPARE_FAULT)/place CHECK_SCAN="2 scan_in scan_out SCD Q *sync*.stage1*")
	@if grep -q "^check scan_chains fail .*holds the spare flop" $(CORR_SPARE_FAULT)/place_checks.rpt; then \
	    echo "spare chain fault: PASS, the scan check fails as it should: $$(grep -o 'chain [0-9]* holds the spare flop [^ ,]*' $(CORR_SPARE_FAULT)/place_checks.rpt)"; \
	else \
	    echo "spare chain fault: FAIL, the scan check did not name the spare flop on the chain, see $(CORR_SPARE_FAULT)/place_checks.rpt"; exit 1; \
	fi

partition-clean:
	rm -rf $(CORR_BUILD)
