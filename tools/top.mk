# swe_mapper top-level targets

# Set TOP_FROM=floorplan, place, cts or route to run again from that stage.
TOP_BUILD := $(PROJECT_ROOT)/build/swe_mapper
TOP_CONFIG := $(PROJECT_ROOT)/flow/swe_mapper/config.mk
TOP_RTL ?= $(PROJECT_ROOT)/rtl/common/swe_pkg.sv \
           $(filter-out %/swe_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
           $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
TOP_SDC_FUNC := $(PROJECT_ROOT)/constraints/swe_mapper_func.sdc
TOP_SDC_SYNTH := $(PROJECT_ROOT)/constraints/swe_mapper_synth.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/swe_mapper.v
TOP_FLOW := $(TOP_BUILD)/flow
TOP_RESULTS := $(call orfs_results,swe_mapper,$(TOP_FLOW))
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_SRAM_LIB_slow := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
TOP_SRAM_LIB_fast := $(KIT_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
TOP_PARTITION_LEF ?= $(CORR_VIEWS)/swe_correlator.lef
# The top's synthesis, flow and repairs time the partitions with their budget views
TOP_PARTITION_LIB_slow ?= $(CORR_VIEWS)/swe_correlator_slow_budget.lib
TOP_PARTITION_LIB_fast ?= $(CORR_VIEWS)/swe_correlator_fast_budget.lib
TOP_ORFS_EXTRA = SWE_BUILD=$(TOP_BUILD) SWE_PARTITION_LEF=$(TOP_PARTITION_LEF) \
    SWE_PARTITION_LIB_SLOW=$(TOP_PARTITION_LIB_slow) SWE_PARTITION_LIB_FAST=$(TOP_PARTITION_LIB_fast)
TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(TOP_SDC_FUNC) $(TOP_PARTITION_LEF) \
    $(addprefix $(PROJECT_ROOT)/flow/swe_mapper/,geometry.tcl post_floorplan.tcl pins.tcl share_ties.tcl fastroute.tcl fences.tcl \
        pins_north.txt pins_south.txt pins_west.txt floorplan.tcl pdn.tcl pdn_post.tcl) \
    $(addprefix $(PROJECT_ROOT)/flow/common/,tracks.tcl scan_swap.tcl corner_rc.tcl)
TOP_PLACE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/swe_mapper/,first_place.tcl reset_line.tcl scan_stitch.tcl place_repair.tcl) \
    $(addprefix $(PROJECT_ROOT)/flow/common/,scan_enable_tree.tcl spare_cells.tcl)

.PHONY: top-synth top-floorplan top-place top-timing top-cts top-route top-final top-eco top-signoff top-route-probe top-picture \
        check-floorplan check-floorplan-fault top-clean

# Synthesis, with the partition as a macro from its Liberty view
top-synth: $(TOP_NETLIST)

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_FUNC) $(TOP_SDC_SYNTH) $(TOP_PARTITION_LIB_slow) $(TOOLS)/synth.tcl
	@echo "top: synthesis of swe_mapper"
	@mkdir -p $(TOP_BUILD)/synth
	@SYNTH_TOP=swe_mapper SYNTH_FILES='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC_SYNTH) SYNTH_OUT=$(TOP_BUILD)/synth \
	    SYNTH_LIB='$(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)' \
	    SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	    SYNTH_THREADS=$(NUM_CORES) SWE_SCAN_FREE=1 \
	    $(GATESYN) --run-record $(TOP_BUILD)/synth/run-record.json $(TOOLS)/synth.tcl \
	    > $(TOP_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/synth/synth.log; echo "synthesis of swe_mapper failed"; exit 1; }
	@grep -h "FLOW-040" $(TOP_BUILD)/synth/synth.log

# Flow inputs: a new netlist starts the flow again from its first stage
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_NETLIST) $(TOP_SDC_FUNC)
	@echo "top: flow starts from the new netlist"
	@mkdir -p $(TOP_RESULTS)
	@rm -f $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc
	@cp $(TOP_NETLIST) $@
	@cp $(TOP_SDC_FUNC) $(TOP_RESULTS)/1_2_yosys.sdc

# Stage inputs that the stock flow does not track
$(TOP_BUILD)/floorplan.inputs: $(TOP_FLOORPLAN_INPUTS) $(TOP_RESULTS)/1_2_yosys.v
	@rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	@touch $@

$(TOP_BUILD)/place.inputs: $(TOP_PLACE_INPUTS) $(TOP_BUILD)/floorplan.inputs
	@rm -f $(TOP_RESULTS)/3_1_place_gp_skip_io.odb
	@touch $@

ifneq ($(TOP_FROM),)
TOP_RESTART := rm -f $(TOP_BUILD)/$(TOP_FROM).inputs
endif

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	@$(TOP_RESTART)
	@$(MAKE) --no-print-directory $(TOP_BUILD)/floorplan.inputs
	@echo "top: floorplan"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),floorplan $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/floorplan.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/floorplan.log; exit 1; }
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),2_floorplan.odb.def $(TOP_ORFS_EXTRA)) > /dev/null
	@cp $(TOP_RESULTS)/2_floorplan.odb.def $(TOP_BUILD)/floorplan.def
	@grep -h "^floorplan: \|^pins: \|^pdn: \|^scan swap\|^share ties\|^fences" $(TOP_BUILD)/floorplan.log | grep -v " at " || true
	@echo "top: floorplan saved as $(TOP_BUILD)/floorplan.def"

top-place: top-floorplan
	@$(MAKE) --no-print-directory $(TOP_BUILD)/place.inputs
	@echo "top: placement"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),place $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/place.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),3_place.odb.def 3_place.odb.v $(TOP_ORFS_EXTRA)) > /dev/null
	@cp $(TOP_RESULTS)/3_place.odb.def $(TOP_BUILD)/placed.def
	@cp $(TOP_RESULTS)/3_place.odb.v $(TOP_BUILD)/placed.v
	@grep -h "^scan stitch\|^scan enable" $(TOP_BUILD)/place.log || true
	@echo "top: placement saved as $(TOP_BUILD)/placed.def"

# Targets that read the placed database run the placement first, unless it has just run
TOP_PLACED ?= top-place
TOP_LIBS_slow = $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)

# Stage timing with the clock tree, slow corner
TOP_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PARTITION_LEF)

# $(call top_tree_timing,ODB,NAME,ROUTED[,SPEF])
# A routed stage is timed on the OpenROAD extraction of its DEF, written to SPEF first
define top_tree_timing
	@echo "top: timing after $(2), slow corner"
	$(if $(4),@$(call rcx_run,$(basename $(1)).def,$(TOP_LEFS),$(4),$(TOP_REPORTS)/$(2)_extraction.log))
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/common/tree_timing.tcl,$(TOP_REPORTS)/$(2)_timing.log, \
	    STAGE_ODB=$(1) STAGE_SDC=$(TOP_SDC_FUNC) STAGE_LIB='$(TOP_LIBS_slow)' STAGE_ROUTED=$(3) STAGE_SPEF=$(4) RC_CORNER=slow \
	    STAGE_CLOCKS='core_clk ctrl_clk' REPORT_PREFIX=$(TOP_REPORTS)/$(2))
	@grep -h "^stage timing" $(TOP_REPORTS)/$(2)_timing.log
endef

$(TOP_BUILD)/cts.inputs: $(TOP_CONFIG) $(TOP_SDC_FUNC) $(PROJECT_ROOT)/flow/common/post_cts.tcl $(TOP_BUILD)/place.inputs \
        $(addprefix $(PROJECT_ROOT)/flow/swe_mapper/,clock_trunk.tcl clock_branches.tcl clock_balance.tcl post_cts.tcl)
	@rm -f $(TOP_RESULTS)/4_1_cts.odb
	@touch $@

$(TOP_BUILD)/route.inputs: $(addprefix $(PROJECT_ROOT)/flow/swe_mapper/,pre_route.tcl partition_diodes.tcl route_layers.tcl) \
        $(TOP_BUILD)/cts.inputs
	@rm -f $(TOP_RESULTS)/5_1_grt.odb
	@touch $@

# Clock tree, then the hook's timing repair against the built tree
top-cts: $(TOP_PLACED)
	@$(MAKE) --no-print-directory $(TOP_BUILD)/cts.inputs
	@echo "top: clock tree"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),cts $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/cts.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/cts.log; exit 1; }
	@mkdir -p $(TOP_REPORTS)
	$(call top_tree_timing,$(TOP_RESULTS)/4_cts.odb,cts,0)

# Global route with repair and antenna repair, detailed route, fill
top-route: top-cts
	@$(MAKE) --no-print-directory $(TOP_BUILD)/route.inputs
	@echo "top: global route"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),grt $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/grt.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/grt.log; exit 1; }
	$(call top_tree_timing,$(TOP_RESULTS)/5_1_grt.odb,grt,1)
	@echo "top: detailed route and fill"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),route $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/route.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/route.log; exit 1; }
	@grep -h "Total wire length\|Number of violations\|Final number of vias" $(TOP_BUILD)/route.log | tail -3 || true

# Final report, DEF, netlist and the GDS with the SRAMs' and partitions' layouts
top-final: top-route
	@echo "top: final report and GDS"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),finish $(TOP_ORFS_EXTRA)) > $(TOP_BUILD)/final.log 2>&1 \
	    || { tail -30 $(TOP_BUILD)/final.log; exit 1; }
	@mkdir -p $(TOP_BUILD)/final
	@cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/swe_mapper.def
	@cp $(TOP_RESULTS)/6_final.v $(TOP_BUILD)/final/swe_mapper.v
	@cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/swe_mapper.gds
	$(call top_tree_timing,$(TOP_RESULTS)/6_final.odb,final,1,$(TOP_RESULTS)/6_final_rcx.spef)
	@echo "top: final DEF and GDS in $(TOP_BUILD)/final"

# Repair on the routed top: partitions' clock pins balanced, then limits, setup and hold on
# extracted wires, each round routed again. The repaired database is the eco variant's
# 6_1_fill.odb, from which the flow writes the final report, DEF, netlist and GDS.
TOP_ECO_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/swe_mapper/eco
TOP_ECO_LIBS_slow = $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)
TOP_ECO_LIBS_fast = $(KIT_LIB_fast) $(TOP_SRAM_LIB_fast) $(TOP_PARTITION_LIB_fast)
TOP_ECO_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2

# The sign-off times the slow corner with 1.12 times the extraction rules' nominal capacitance,
# so the repair extracts with a run-time copy of the rules scaled alike
TOP_ECO_RULES := $(TOP_BUILD)/eco_rules/IHP_rcx_patterns_max.rules
TOP_ECO_CAP_SCALE := 1.12

.PHONY: top-eco
top-eco: top-final
	@mkdir -p $(TOP_ECO_RESULTS) $(TOP_REPORTS) $(dir $(TOP_ECO_RULES))
	@awk -v scale=$(TOP_ECO_CAP_SCALE) 'NF == 4 && $$1 ~ /^[0-9.]+$$/ { printf "%s %.6g %.6g %s\n", $$1, $$2 * scale, $$3 * scale, $$4; scaled++; next } { print } \
	    END { if (scaled < 1000) { print "top: only " scaled " rule lines scaled" > "/dev/stderr"; exit 1 } }' \
	    $(KIT_DIR)/IHP_rcx_patterns.rules > $(TOP_ECO_RULES)
	@echo "top: repair on the routed database, capacitance of the extraction rules times $(TOP_ECO_CAP_SCALE)"
	@$(call laypnr_run,$(TOOLS)/top_eco.tcl,$(TOP_BUILD)/eco.log, \
	    ECO_ODB=$(TOP_RESULTS)/6_final.odb ECO_SDC=$(TOP_SDC_FUNC) SWE_SCAN_FREE=1 \
	    ECO_LIBS_slow='$(TOP_ECO_LIBS_slow)' ECO_LIBS_fast='$(TOP_ECO_LIBS_fast)' \
	    SWE_FLOW_DIR=$(PROJECT_ROOT)/flow/swe_mapper SWE_PARTITION_LIB_SLOW=$(TOP_PARTITION_LIB_slow) \
	    SWE_PARTITION_MASTER=swe_correlator SWE_CLOCK_GATE_CELL=sg13g2_slgcp_1 SWE_CLOCK_PAD_CELL=sg13g2_buf_2 \
	    SWE_CLOCK_BALANCE_TOLERANCE=0.05 SWE_CLOCK_PARTITION_LEAD=0.15 SWE_CLOCK_PAD_DELAY=0.125 \
	    ECO_DONT_USE='$(TOP_ECO_DONT_USE)' FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' ECO_RULES=$(TOP_ECO_RULES) \
	    ECO_THREADS=$(NUM_CORES) ECO_REPORTS=$(TOP_REPORTS) ECO_OUT=$(TOP_ECO_RESULTS)/6_1_fill)
	@grep -h "^eco: " $(TOP_BUILD)/eco.log
	@echo "top: final report and GDS of the repaired database"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),do-6_report do-gds FLOW_VARIANT=eco $(TOP_ORFS_EXTRA)) \
	    > $(TOP_BUILD)/eco_final.log 2>&1 || { tail -30 $(TOP_BUILD)/eco_final.log; exit 1; }
	@mkdir -p $(TOP_BUILD)/final
	@cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_BUILD)/final/swe_mapper.def
	@cp $(TOP_ECO_RESULTS)/6_final.v $(TOP_BUILD)/final/swe_mapper.v
	@cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final/swe_mapper.gds
	$(call top_tree_timing,$(TOP_ECO_RESULTS)/6_final.odb,eco,1,$(TOP_ECO_RESULTS)/6_final_rcx.spef)
	@echo "top: repaired DEF and GDS in $(TOP_BUILD)/final"

# Repair of what the sign-off's timing still finds on the repaired top: the cells of each path
# that misses setup are upsized where their output is slow, and a wire into a pin over its slew
# limit gets a buffer halfway. The result is the fix variant, from which the flow writes the final
# report, DEF, netlist and GDS. The sign-off's report shows only the worst paths, so the repair
# runs again on the fixed database, up to TOP_FIX_PASSES times, until the sign-off's slack check
# passes. A pass that leaves the worst setup slack lower is undone, and the passes stop there.
TOP_FIX_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/swe_mapper/fix
TOP_FIX_BEST := $(TOP_BUILD)/fix_best
TOP_FIX_CHECK := $(TOP_BUILD)/fix_check
# Margins over release 1.2's setup and hold slack (0.050 and 0.035 ns), which the release keeps
TOP_FIX_SETUP_MARGIN := 0.1
TOP_FIX_HOLD_MARGIN := 0.04
# A stage whose output slew is under 0.3 ns is not short of drive at the slow corner; upsizing it
# only loads its driver (a fourth pass that upsized every cell of its paths turned -0.008 ns into
# -1.083 ns through a nor3 that its larger loads slowed to a 1.67 ns slew)
TOP_FIX_MIN_SLEW := 0.3
TOP_FIX_PASSES := 4

# Sign-off timing of build/swe_mapper/final into TOP_FIX_CHECK, with the log of pass $$pass
define top_fix_check
	    rm -rf $(TOP_FIX_CHECK); \
	    $(SIGNOFF) run signoff/swe_mapper.toml --only slack,electrical --out $(TOP_FIX_CHECK) > $(TOP_BUILD)/fix_check.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^        fail" $(TOP_BUILD)/fix_check.log; \
	    cp $(TOP_BUILD)/fix_check.log $(TOP_BUILD)/fix_check_$$pass.log; \
	    [ $$status -le 1 ] && [ -f $(TOP_FIX_CHECK)/report.json ] \
	        || { echo "top: the sign-off's timing did not run (exit $$status), see $(TOP_BUILD)/fix_check.log"; exit 1; }; \
	    wns=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["figures"]["setup_slack_ns"])' \
	        $(TOP_FIX_CHECK)/report.json) || { echo "top: no setup slack in $(TOP_FIX_CHECK)/report.json"; exit 1; }
endef

# Copy the fix variant's final files to build/swe_mapper/final
define top_fix_final
	    cp $(TOP_FIX_RESULTS)/6_final.def $(TOP_BUILD)/final/swe_mapper.def; \
	    cp $(TOP_FIX_RESULTS)/6_final.v $(TOP_BUILD)/final/swe_mapper.v; \
	    cp $(TOP_FIX_RESULTS)/6_final.gds $(TOP_BUILD)/final/swe_mapper.gds
endef

.PHONY: top-fix top-fix-passes
top-fix: top-eco
	@$(MAKE) --no-print-directory top-fix-passes

top-fix-passes:
	@pass=1; best=""; best_pass=0; rm -rf $(TOP_FIX_BEST); \
	while :; do \
	    echo "top: sign-off timing before fix pass $$pass"; \
	    $(top_fix_check); \
	    if [ $$pass -gt 1 ]; then \
	        if [ -n "$$best" ] && ! awk -v new=$$wns -v old=$$best 'BEGIN { exit !(new > old) }'; then \
	            echo "top: fix pass $$((pass - 1)) left setup at $$wns ns, worse than $$best ns, so pass $$best_pass is kept"; \
	            rm -rf $(TOP_FIX_RESULTS) && cp -R $(TOP_FIX_BEST) $(TOP_FIX_RESULTS) && $(top_fix_final); break; \
	        fi; \
	        best=$$wns; best_pass=$$((pass - 1)); rm -rf $(TOP_FIX_BEST) && cp -R $(TOP_FIX_RESULTS) $(TOP_FIX_BEST); \
	        if grep -q "^PASS  slack" $(TOP_BUILD)/fix_check.log; then \
	            echo "top: the sign-off's slack check passes after $$best_pass fix passes"; break; fi; \
	    fi; \
	    if [ $$pass -gt $(TOP_FIX_PASSES) ]; then \
	        echo "top: the sign-off's slack check still fails after $(TOP_FIX_PASSES) fix passes"; break; fi; \
	    source=$(TOP_ECO_RESULTS)/6_final.odb; \
	    if [ $$pass -gt 1 ]; then source=$(TOP_BUILD)/fix_source.odb; cp $(TOP_FIX_RESULTS)/6_final.odb $$source; fi; \
	    $(PYTHON) $(PROJECT_ROOT)/scripts/eco_fix_list.py --timing $(TOP_FIX_CHECK)/timing --setup-margin $(TOP_FIX_SETUP_MARGIN) \
	        --hold-margin $(TOP_FIX_HOLD_MARGIN) --min-slew $(TOP_FIX_MIN_SLEW) --out $(TOP_BUILD)/fix_list_$$pass.txt || exit 1; \
	    mkdir -p $(TOP_FIX_RESULTS); \
	    $(call laypnr_run,$(PROJECT_ROOT)/flow/swe_mapper/signoff_fix.tcl,$(TOP_BUILD)/fix_$$pass.log, \
	        FIX_ODB=$$source FIX_SDC=$(TOP_SDC_FUNC) FIX_LIBS='$(TOP_ECO_LIBS_slow)' \
	        FIX_LIST=$(TOP_BUILD)/fix_list_$$pass.txt FIX_BUFFER=sg13g2_buf_8 FIX_HOLD_BUFFER=sg13g2_buf_1 FIX_THREADS=$(NUM_CORES) \
	        FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' FIX_REPORTS=$(TOP_REPORTS) FIX_OUT=$(TOP_FIX_RESULTS)/6_1_fill); \
	    grep -h "^signoff fix: \|Number of violations" $(TOP_BUILD)/fix_$$pass.log | tail -2; \
	    echo "top: final report and GDS of fix pass $$pass"; \
	    $(call orfs,$(TOP_CONFIG),$(TOP_FLOW),do-6_report do-gds FLOW_VARIANT=fix $(TOP_ORFS_EXTRA)) \
	        > $(TOP_BUILD)/fix_final.log 2>&1 || { tail -30 $(TOP_BUILD)/fix_final.log; exit 1; }; \
	    $(top_fix_final); \
	    pass=$$((pass + 1)); \
	done
	$(call top_tree_timing,$(TOP_FIX_RESULTS)/6_final.odb,fix,1,$(TOP_FIX_RESULTS)/6_final_rcx.spef)
	@echo "top: fixed DEF and GDS in $(TOP_BUILD)/final"

# Whole sign-off of the routed top
top-signoff: bench-sources
	@$(SIGNOFF) run signoff/swe_mapper.toml --out $(TOP_BUILD)/signoff $(SIGNOFF_ARGS)

# Timing after placement at the slow corner, with the partition's port paths
top-timing: top-place
	@mkdir -p $(TOP_REPORTS)
	@echo "top: timing after placement, slow corner"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/swe_mapper/place_timing.tcl,$(TOP_REPORTS)/place_timing.log, \
	    STAGE_ODB=$(TOP_RESULTS)/3_place.odb STAGE_SDC=$(TOP_SDC_FUNC) \
	    STAGE_LIBS='$(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)' \
	    REPORT_PREFIX=$(TOP_REPORTS)/place)
	@grep -h "^place timing" $(TOP_REPORTS)/place_timing.log

# Floorplan and scan check on both levels' placed databases and flow settings
CHECK_TOP_DB ?= $(TOP_RESULTS)/3_place.odb
CHECK_PARTITION_DB ?= $(CORR_RESULTS)/3_place.odb
check_floorplan_run = env CHECK_LEVEL=$(1) CHECK_DB=$(2) CHECK_CONFIG=$(3) \
    CHECK_PIN_ORDERS='$(addprefix $(PROJECT_ROOT)/flow/swe_mapper/,pins_north.txt pins_south.txt pins_west.txt)' \
    $(LAYPNR) -exit -no_splash $(PROJECT_ROOT)/scripts/check_floorplan.tcl

check_floorplan_show = grep -h "^PASS\|^FAIL\|passed,\|^check_floorplan:" $(1) \
    || { tail -5 $(1); echo "FAIL check_floorplan did not run, see $(1)"; }

check-floorplan:
	@mkdir -p $(TOP_BUILD)
	@echo "check-floorplan: partition"
	@$(call check_floorplan_run,partition,$(CHECK_PARTITION_DB),$(CORR_CONFIG)) > $(TOP_BUILD)/check_partition.log 2>&1; \
	    partition=$$?; $(call check_floorplan_show,$(TOP_BUILD)/check_partition.log); \
	echo "check-floorplan: top"; \
	$(call check_floorplan_run,top,$(CHECK_TOP_DB),$(TOP_CONFIG)) > $(TOP_BUILD)/check_top.log 2>&1; \
	    top=$$?; $(call check_floorplan_show,$(TOP_BUILD)/check_top.log); \
	test $$partition -eq 0 -a $$top -eq 0

# The check must fail on a damaged copy of the top's placed database
check-floorplan-fault:
	@echo "check-floorplan-fault: damaging a copy of the placed top"
	@mkdir -p $(TOP_BUILD)/fault
	@$(call laypnr_run,$(PROJECT_ROOT)/tests/faults/floorplan_damage.tcl,$(TOP_BUILD)/fault/damage.log, \
	    FAULT_IN=$(CHECK_TOP_DB) FAULT_OUT=$(TOP_BUILD)/fault/damaged.odb)
	@grep -h "^fault:" $(TOP_BUILD)/fault/damage.log
	@$(call check_floorplan_run,top,$(TOP_BUILD)/fault/damaged.odb,$(TOP_CONFIG)) > $(TOP_BUILD)/fault/check.log 2>&1; \
	    status=$$?; grep -h "^FAIL\|passed," $(TOP_BUILD)/fault/check.log; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL macro_orientation" $(TOP_BUILD)/fault/check.log \
	        && grep -q "^FAIL pin_sides" $(TOP_BUILD)/fault/check.log; then \
	        echo "check-floorplan-fault: the check caught the rotated SRAM and the moved pin"; \
	    else \
	        echo "check-floorplan-fault: the check missed the damage"; exit 1; \
	    fi

top-clean:
	rm -rf $(TOP_BUILD)/synth $(TOP_BUILD)/flow $(TOP_BUILD)/reports $(TOP_BUILD)/fault \
	    $(TOP_BUILD)/*.inputs $(TOP_BUILD)/*.def $(TOP_BUILD)/*.log

# Global route of the placed top, for its congestion
top-route-probe:
	@mkdir -p $(TOP_REPORTS)
	@echo "top: global route of the placement"
	@$(call laypnr_run,$(PROJECT_ROOT)/flow/swe_mapper/route_probe.tcl,$(TOP_REPORTS)/route_probe.log, \
	    STAGE_ODB=$(CHECK_TOP_DB) STAGE_THREADS=$(NUM_CORES) REPORT_PREFIX=$(TOP_REPORTS)/route_probe \
	    SWE_FLOW_DIR=$(PROJECT_ROOT)/flow/swe_mapper MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5)
	@sed -n '/GRT-0096/,/^Total/p' $(TOP_REPORTS)/route_probe.log
	@grep -h "GRT-9038" $(TOP_REPORTS)/route_probe.log | tail -1
	@grep -h "GRT-9011\|^route cuts" $(TOP_REPORTS)/route_probe.log

# Picture of the placed top, with the congestion of the last global route over it
top-picture:
	@if [ -f $(TOP_BUILD)/final/swe_mapper.gds ]; then \
	    echo "top: picture of the routed GDS"; \
	    $(or $(PYTHON_EXE),$(PYTHON)) $(PROJECT_ROOT)/flow/common/gds_picture.py --gds $(TOP_BUILD)/final/swe_mapper.gds \
	        --png $(TOP_BUILD)/top_routed.png; \
	fi
	@echo "top: picture of the placement"
	@$(PYTHON) $(PROJECT_ROOT)/flow/swe_mapper/picture.py --def $(TOP_BUILD)/placed.def --png $(TOP_BUILD)/top_placed.png \
	    --lef $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PARTITION_LEF)
	@if [ -f $(TOP_REPORTS)/route_probe.congestion.rpt ]; then \
	    $(PYTHON) $(PROJECT_ROOT)/flow/swe_mapper/picture.py --def $(TOP_BUILD)/placed.def \
	        --png $(TOP_BUILD)/top_congestion.png --congestion $(TOP_REPORTS)/route_probe.congestion.rpt \
	        --lef $(KIT_CELL_LEF) $(KIT_DIR)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(TOP_PARTITION_LEF); \
	fi
