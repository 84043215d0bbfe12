# ECOs on the released top

# The ECO that every eco-* target works on: release 1.2's confidence threshold on release 1.1's
# routed top, or release 1.4's halt on error on release 1.3's, the confidence ECO's result
ECO_NAME ?= confidence_threshold
ECO_DIR := $(PROJECT_ROOT)/eco/$(ECO_NAME)
ECO_BUILD := $(PROJECT_ROOT)/build/eco/$(ECO_NAME)
ECO_SRC := $(ECO_BUILD)/src

# ECOs made on an earlier ECO's result, oldest first
ECO_BEFORE_error_halt := confidence_threshold
ECO_BEFORE := $(ECO_BEFORE_$(ECO_NAME))
ECO_FORERUNNER := $(lastword $(ECO_BEFORE))

# ECOs made from the spare cells alone
ECO_METAL_ONLY := $(filter error_halt,$(ECO_NAME))

# Every earlier ECO's patches, then the ECO's own
ECO_PATCHES := $(foreach eco,$(ECO_BEFORE) $(ECO_NAME),$(addprefix $(PROJECT_ROOT)/eco/$(eco)/,rtl.patch model.patch bench.patch))

# The start: release 1.1's final database, or the forerunner's; set ECO_FROM= to start from the
# one in build/ as it is
ifeq ($(ECO_FORERUNNER),)
ECO_FROM ?= top-fix
ECO_START_ODB := $(TOP_FIX_RESULTS)/6_final.odb
ECO_START_DEF := $(TOP_FIX_RESULTS)/6_final.def
ECO_FROZEN_NETLIST := $(TOP_FIX_RESULTS)/6_final.v
ECO_STITCH_BASE := $(SCAN_TOP_STITCH_LOG)
else
ECO_FROM ?= eco-forerunner
ECO_START_ODB := $(TOP_FLOW)/results/ihp-sg13g2/swe_mapper/$(ECO_FORERUNNER)/6_final.odb
ECO_START_DEF := $(PROJECT_ROOT)/build/eco/$(ECO_FORERUNNER)/final/swe_mapper.def
ECO_FROZEN_NETLIST := $(TOP_FLOW)/results/ihp-sg13g2/swe_mapper/$(ECO_FORERUNNER)/6_final.v
ECO_STITCH_BASE := $(PROJECT_ROOT)/build/eco/$(ECO_FORERUNNER)/stitch.log
endif

.PHONY: eco-sources eco-synth eco-patch eco-layout eco-except eco-signoff eco-views eco-check-views eco-scan-flush \
        eco-four-state eco-read-latency eco-check-properties eco-check-tm2 eco-check-antenna eco-check-clock-slew \
        eco-check-skew eco-flat-timing eco-equivalence eco-equivalence-fault eco-picture eco-clean \
        eco-layout-confidence_threshold eco-forerunner eco-start

# Patched copy of the frozen RTL, model, bench and cases
ECO_FROZEN_FILES := $(shell cd $(PROJECT_ROOT) && git ls-files rtl tb model tests/cases 2>/dev/null)

$(ECO_SRC)/.patched: $(ECO_PATCHES) $(addprefix $(PROJECT_ROOT)/,$(ECO_FROZEN_FILES))
	@echo "eco: patching a copy of the frozen sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cd $(PROJECT_ROOT) && tar cf - $(ECO_FROZEN_FILES) | tar xf - -C $(ECO_SRC)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$(basename $$patch)"; \
	    patch -d $(ECO_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch > $(ECO_SRC)/$$(basename $$patch).log 2>&1 \
	        || { cat $(ECO_SRC)/$$(basename $$patch).log; echo "eco: $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@touch $@

eco-sources: $(ECO_SRC)/.patched

# Synthesis of the patched top, exactly as the frozen top's
ECO_RTL = $(ECO_SRC)/rtl/common/swe_pkg.sv \
          $(filter-out %/swe_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv))) \
          $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))
ECO_NETLIST := $(ECO_BUILD)/synth/swe_mapper.v

# A change to the bench or model alone does not synthesize again
ECO_FROZEN_RTL := $(filter rtl/%,$(ECO_FROZEN_FILES))

$(ECO_NETLIST): $(filter %/rtl.patch,$(ECO_PATCHES)) $(addprefix $(PROJECT_ROOT)/,$(ECO_FROZEN_RTL)) $(TOP_SDC_FUNC) $(TOP_SDC_SYNTH) \
        $(TOP_PARTITION_LIB_slow) $(TOOLS)/synth.tcl | $(ECO_SRC)/.patched
	@echo "eco: synthesis of the patched swe_mapper"
	@mkdir -p $(ECO_BUILD)/synth
	@SYNTH_TOP=swe_mapper SYNTH_FILES='$(ECO_RTL)' SYNTH_SDC=$(TOP_SDC_SYNTH) SYNTH_OUT=$(ECO_BUILD)/synth \
	    SYNTH_LIB='$(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)' \
	    SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	    SYNTH_THREADS=$(NUM_CORES) SWE_SCAN_FREE=1 \
	    $(GATESYN) --run-record $(ECO_BUILD)/synth/run-record.json $(TOOLS)/synth.tcl \
	    > $(ECO_BUILD)/synth/synth.log 2>&1 \
	    || { tail -30 $(ECO_BUILD)/synth/synth.log; echo "eco: synthesis of the patched swe_mapper failed"; exit 1; }
	@grep -h "FLOW-040" $(ECO_BUILD)/synth/synth.log

eco-synth: $(ECO_NETLIST)

eco-clean:
	rm -rf $(ECO_BUILD)

# The patch: the patched netlist's cones of every register input that differs from the
# database's, read from the database's own nets wherever one is proved equal
ECO_PATCH := $(ECO_BUILD)/patch
ECO_LIBS_slow = $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(TOP_PARTITION_LIB_slow)
ECO_LIBS_fast = $(KIT_LIB_fast) $(TOP_SRAM_LIB_fast) $(TOP_PARTITION_LIB_fast)

$(ECO_PATCH).tcl: $(ECO_NETLIST) $(ECO_FROZEN_NETLIST) $(PROJECT_ROOT)/scripts/eco_cones.py
	@echo "eco: patch from the patched netlist against the database's"
	@$(PYTHON) $(PROJECT_ROOT)/scripts/eco_cones.py --frozen $(ECO_FROZEN_NETLIST) --patched $(ECO_NETLIST) \
	    --lib $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(CORR_VIEWS)/swe_correlator_slow.lib --inserted-ports 'scan_out*' --spare-cells 'spare_*' \
	    --out $(ECO_PATCH).json --tcl $(ECO_PATCH).tcl > $(ECO_PATCH).log 2>&1 \
	    || { tail -20 $(ECO_PATCH).log; echo "eco: the patch could not be made"; exit 1; }
	@grep -v "reshaped\|new register" $(ECO_PATCH).log

eco-patch: $(ECO_PATCH).tcl

# The ECO on its start, as the flow's variant of the ECO's name
ECO_VARIANT := $(ECO_NAME)
ECO_RESULTS := $(TOP_FLOW)/results/ihp-sg13g2/swe_mapper/$(ECO_VARIANT)

# The route of the patch holds every other net's wire, except those on Metal1 or Metal2 over a
# new cell, which could shut its pins in, and keeps a track clear beside the clock's Metal4 and
# Metal5 wires, whose coupling to the patch's long wires delayed the bank read registers' leaves
# by 90 ps (eco/confidence_threshold/held_route.tcl)
ECO_HOLD_MARGIN_UM := 0
ECO_HOLD_FREE_LAYERS := Metal1 Metal2
ECO_HOLD_CLOCK_PAD_UM := 0.48
ECO_HOLD_CLOCK_PAD_LAYERS := Metal4 Metal5

# Each ECO's layout has a target of its own. A later ECO's first takes its start and the
# patched synthesis, which its sign-off reads whatever its layout needs.
eco-layout: $(if $(ECO_FORERUNNER),eco-start $(ECO_NETLIST)) eco-layout-$(ECO_NAME)

# Lay out the forerunner in its own folder, whatever folder the command line gave
eco-forerunner:
	@$(MAKE) --no-print-directory eco-layout ECO_NAME=$(ECO_FORERUNNER) ECO_BUILD=$(PROJECT_ROOT)/build/eco/$(ECO_FORERUNNER)

# Copy the forerunner's final database and DEF, the [frozen] table's start
eco-start: $(ECO_FROM)
	@mkdir -p $(ECO_BUILD)
	@cp $(ECO_START_ODB) $(ECO_BUILD)/start.odb
	@cp $(ECO_START_DEF) $(ECO_BUILD)/start.def
	@echo "eco: $(ECO_NAME) starts from $(ECO_START_ODB)"

eco-layout-confidence_threshold: $(ECO_FROM) $(ECO_PATCH).tcl
	@mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports $(ECO_BUILD)/final
	@cp $(ECO_START_ODB) $(ECO_BUILD)/start.odb
	@cp $(ECO_START_DEF) $(ECO_BUILD)/start.def
	@echo "eco: patch placed and routed on the base layout's final database"
	@$(call laypnr_run,$(ECO_DIR)/eco.tcl,$(ECO_BUILD)/eco.log, \
	    ECO_START=$(ECO_BUILD)/start.odb ECO_SDC=$(TOP_SDC_FUNC) ECO_PATCH=$(ECO_PATCH).tcl \
	    ECO_LIBS_slow='$(ECO_LIBS_slow)' ECO_LIBS_fast='$(ECO_LIBS_fast)' ECO_THREADS=$(NUM_CORES) \
	    ECO_PREFIX=eco_conf_ ECO_FILL_WINDOW_UM=40 ECO_FILL_WINDOW_ROWS=4 ECO_MAX_FANOUT=8 \
	    ECO_ISOLATE_SLACK=1.0 ECO_ISOLATE_REACH_UM=150 ECO_ISOLATE_BUFFER=sg13g2_buf_2 ECO_ISOLATE_FAR_BUFFER=sg13g2_buf_4 \
	    ECO_REGISTER_NEAR='u_regs.conf_min* u_regress.confidence*' ECO_RECORD=$(ECO_BUILD)/eco_cells.txt \
	    ECO_HOLD_MARGIN_UM=$(ECO_HOLD_MARGIN_UM) ECO_HOLD_FREE_LAYERS='$(ECO_HOLD_FREE_LAYERS)' ECO_HOLD_CLOCK_PAD_UM=$(ECO_HOLD_CLOCK_PAD_UM) ECO_HOLD_CLOCK_PAD_LAYERS='$(ECO_HOLD_CLOCK_PAD_LAYERS)' \
	    FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' ECO_REPORTS=$(ECO_BUILD)/reports ECO_OUT=$(ECO_RESULTS)/6_1_patch)
	@grep -h "^eco: \|Number of violations" $(ECO_BUILD)/eco.log | tail -12
	@echo "eco: setup repair of the patch, every base cell held"
	@$(call laypnr_run,$(ECO_DIR)/eco_repair.tcl,$(ECO_BUILD)/eco_repair.log, \
	    ECO_REPAIR_IN=$(ECO_RESULTS)/6_1_patch.odb ECO_SDC=$(TOP_SDC_FUNC) ECO_PREFIX=eco_conf_ ECO_RECORD=$(ECO_BUILD)/eco_cells.txt \
	    ECO_LIBS_slow='$(ECO_LIBS_slow)' ECO_LIBS_fast='$(ECO_LIBS_fast)' ECO_THREADS=$(NUM_CORES) \
	    ECO_RULES=$(TOP_ECO_RULES) ECO_HOLD_MARGIN_UM=$(ECO_HOLD_MARGIN_UM) ECO_HOLD_FREE_LAYERS='$(ECO_HOLD_FREE_LAYERS)' ECO_HOLD_CLOCK_PAD_UM=$(ECO_HOLD_CLOCK_PAD_UM) ECO_HOLD_CLOCK_PAD_LAYERS='$(ECO_HOLD_CLOCK_PAD_LAYERS)' ECO_REPAIR_MARGIN=0.05 ECO_REPAIR_ROUNDS=2 ECO_REPAIR_REACH_UM=300 ECO_REPAIR_BUFFER=sg13g2_buf_4 FILL_CELLS='sg13g2_fill_1 sg13g2_fill_2' \
	    ECO_REPORTS=$(ECO_BUILD)/reports ECO_REPAIR_OUT=$(ECO_RESULTS)/6_1_fill)
	@grep -h "^eco repair: \|Number of violations" $(ECO_BUILD)/eco_repair.log | tail -3
	@echo "eco: final report and GDS"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),do-6_report do-gds FLOW_VARIANT=$(ECO_VARIANT) $(TOP_ORFS_EXTRA)) \
	    > $(ECO_BUILD)/final.log 2>&1 || { tail -30 $(ECO_BUILD)/final.log; exit 1; }
	@cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/swe_mapper.def
	@cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/swe_mapper.v
	@cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/swe_mapper.gds
	$(call top_tree_timing,$(ECO_RESULTS)/6_final.odb,eco_$(ECO_NAME),1,$(ECO_RESULTS)/6_final_rcx.spef)
	@echo "eco: DEF, netlist and GDS in $(ECO_BUILD)/final"

# The [frozen] exceptions of the ECO's sign-off, from the ECO's record of removed cells
eco-except:
	@awk '$$1 == "removed" && $$3 !~ /^sg13g2_fill_/ { printf "    \"%s\",\n", $$2 }' $(ECO_BUILD)/eco_cells.txt

# ECO sign-off, in its own folder
ECO_SIGNOFF := $(ECO_BUILD)/signoff

eco-signoff:
	@$(SIGNOFF) run $(ECO_CONFIG) --out $(ECO_SIGNOFF) $(SIGNOFF_ARGS)

# Hand-off views of the ECO'd top, written as release 1.1's are, and their check
eco-views: VIEWS_DIR = $(ECO_BUILD)/views
eco-views: VIEWS_FINAL = $(ECO_BUILD)/final

eco-views:
	@mkdir -p $(VIEWS_DIR)
	@cmp -s $(ECO_RESULTS)/6_final.def $(VIEWS_FINAL)/swe_mapper.def \
	    || { echo "views: $(VIEWS_FINAL)/swe_mapper.def is not the ECO's 6_final.def"; exit 1; }
	@echo $(ECO_RESULTS)/6_final.odb > $(VIEWS_DIR)/source
	@echo "views: routed database $$(cat $(VIEWS_DIR)/source)"
	@echo "views: GDS and netlist from $(VIEWS_FINAL)"
	@cp $(VIEWS_FINAL)/swe_mapper.gds $(VIEWS_FINAL)/swe_mapper.v $(VIEWS_DIR)/
	$(views_gds)
	@echo "views: parasitics of each corner, extracted by the sign-off command"
	@cd $(PROJECT_ROOT) && $(SIGNOFF) run $(ECO_CONFIG) --only parasitics --out $(VIEWS_EXTRACTION) > $(VIEWS_DIR)/extraction.log 2>&1 \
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
	@echo "views: done in $(VIEWS_DIR)"

ECO_VIEWS_ARGS = VIEWS_DIR=$(ECO_BUILD)/views VIEWS_FINAL=$(ECO_BUILD)/final

eco-check-views:
	@$(MAKE) --no-print-directory check-views check-views-fault $(ECO_VIEWS_ARGS)

# Scan flush of the ECO'd top: the forerunner's chains, release 1.1's stitcher record for the
# first ECO, with the chain that the ECO's record names longer
ECO_STITCH_LOG := $(ECO_BUILD)/stitch.log

# A spare flop that a metal-only ECO takes may stay out of the chains: its record then names no
# chain, and the forerunner's chains are copied as they are
eco_stitch_keep = grep -q "^scan chain " $(ECO_BUILD)/eco_cells.txt \
    || { echo "eco: the record names no chain, so the chains stay as in $(ECO_STITCH_BASE)"; cp $(ECO_STITCH_BASE) $@; exit 0; };

$(ECO_STITCH_LOG): $(ECO_BUILD)/eco_cells.txt $(ECO_STITCH_BASE)
	@$(if $(ECO_METAL_ONLY),$(eco_stitch_keep) )awk 'NR == FNR && $$1 == "scan" && $$2 == "chain" { chain = $$3; added = $$5; next } \
	    NR > FNR && /scan stitch: chain [0-9]+ on [a-z_]+ has [0-9]+ flops/ { \
	        for (i = 1; i <= NF; i++) if ($$i == "chain") index_field = i + 1; \
	        if ($$index_field == chain) { for (i = 1; i <= NF; i++) if ($$i == "has") $$(i + 1) += added; found = 1 } \
	        print; next } \
	    END { if (!found) { print "eco: no stitch line of chain " chain > "/dev/stderr"; exit 1 } }' \
	    $(ECO_BUILD)/eco_cells.txt $(ECO_STITCH_BASE) > $@
	@grep -h "chain" $@

# A metal-only ECO makes spare flops registers, which join the chains
eco-scan-flush: $(ECO_STITCH_LOG)
	@$(MAKE) --no-print-directory scan-flush scan-flush-fault SCAN_BUILD=$(ECO_BUILD)/scan \
	    SCAN_TOP_NETLIST=$(ECO_BUILD)/final/swe_mapper.v SCAN_TOP_STITCH_LOG=$(ECO_STITCH_LOG) \
	    $(if $(ECO_METAL_ONLY),SCAN_TOP_TRACE_EXTRA='--used-spares $(ECO_BUILD)/eco_cells.txt')

# Four-state and read latency on the patched RTL, with their faults on patched copies
ECO_CHECKS := $(ECO_BUILD)/checks
eco_rtl_dir = rm -rf $(1) && mkdir -p $(1) && cp $(ECO_SRC)/rtl/top/*.sv $(ECO_SRC)/rtl/corr/*.sv $(1)/

eco-four-state:
	@echo "four-state: patched RTL top, log in $(ECO_CHECKS)/fourstate/run.log"
	@$(call eco_rtl_dir,$(ECO_CHECKS)/fourstate/rtl)
	@$(call checks_files,$(ECO_CHECKS)/fourstate/files.f,$(ECO_CHECKS)/fourstate/rtl,$(ECO_SRC)/$(FOURSTATE_BENCH))
	@$(call checks_run,$(ECO_CHECKS)/fourstate/files.f,fourstate_tb,$(ECO_CHECKS)/fourstate/run.log,four-state)
	@echo "four-state-fault: patched speed_regression.sv without the reset of out_valid"
	@$(call eco_rtl_dir,$(ECO_CHECKS)/fourstate_fault/rtl)
	@sed '/^ *if (!rst_n) begin$$/{n;/^ *out_valid <= 1.b0;$$/d}' $(ECO_SRC)/rtl/top/speed_regression.sv \
	    > $(ECO_CHECKS)/fourstate_fault/rtl/speed_regression.sv
	@test "$$(diff $(ECO_SRC)/rtl/top/speed_regression.sv $(ECO_CHECKS)/fourstate_fault/rtl/speed_regression.sv | grep -c '^<')" -eq 1 \
	    || { echo "four-state-fault: FAIL, the reset line of out_valid was not found"; exit 1; }
	@$(call checks_files,$(ECO_CHECKS)/fourstate_fault/files.f,$(ECO_CHECKS)/fourstate_fault/rtl,$(ECO_SRC)/$(FOURSTATE_BENCH))
	@$(call checks_fault,$(ECO_CHECKS)/fourstate_fault/files.f,fourstate_tb,$(ECO_CHECKS)/fourstate_fault/run.log,four-state,^four-state: FAIL out_valid ,1,four-state-fault)
ifeq ($(ECO_NAME),error_halt)
	@echo "four-state-fault: patched reg_file.sv without the reset of halt_on_error"
	@$(call eco_rtl_dir,$(ECO_CHECKS)/fourstate_halt_fault/rtl)
	@sed '/^ *halt_on_error <= 1.b0;$$/d' $(ECO_SRC)/rtl/top/reg_file.sv > $(ECO_CHECKS)/fourstate_halt_fault/rtl/reg_file.sv
	@test "$$(diff $(ECO_SRC)/rtl/top/reg_file.sv $(ECO_CHECKS)/fourstate_halt_fault/rtl/reg_file.sv | grep -c '^<')" -eq 1 \
	    || { echo "four-state-fault: FAIL, the reset line of halt_on_error was not found"; exit 1; }
	@$(call checks_files,$(ECO_CHECKS)/fourstate_halt_fault/files.f,$(ECO_CHECKS)/fourstate_halt_fault/rtl,$(ECO_SRC)/$(FOURSTATE_BENCH))
	@$(call checks_fault,$(ECO_CHECKS)/fourstate_halt_fault/files.f,fourstate_tb,$(ECO_CHECKS)/fourstate_halt_fault/run.log,four-state,^four-state: FAIL u_regs.halt_on_error ,1,four-state-fault)
endif

eco-read-latency:
	@echo "read-latency: patched RTL top, log in $(ECO_CHECKS)/latency/run.log"
	@$(call eco_rtl_dir,$(ECO_CHECKS)/latency/rtl)
	@$(call checks_files,$(ECO_CHECKS)/latency/files.f,$(ECO_CHECKS)/latency/rtl,$(addprefix $(ECO_SRC)/,$(LATENCY_BENCH)))
	@$(call checks_run,$(ECO_CHECKS)/latency/files.f,read_latency_tb,$(ECO_CHECKS)/latency/run.log,read-latency)
	@echo "read-latency-fault: patched copy with a second input register in corr_sample_store.sv"
	@$(call eco_rtl_dir,$(ECO_CHECKS)/latency_fault/rtl)
	@sed -e 's/^\( *\)logic\( *\)data_valid;$$/&\n\1logic\2data_valid_late;\n\1logic [63:0]       data_late;/' \
	     -e 's/^\( *\)data_valid\( <= 1.b0;\)$$/&\n\1data_valid_late\2/' \
	     -e 's/^\( *\)data_valid <= rd_data_valid;$$/\1data_valid_late <= rd_data_valid;\n\1data_valid <= data_valid_late;/' \
	     -e 's/^\( *\)data <= rd_data;$$/\1data_late <= rd_data;\n\1data <= data_late;/' \
	     $(ECO_SRC)/rtl/corr/corr_sample_store.sv > $(ECO_CHECKS)/latency_fault/rtl/corr_sample_store.sv
	@test "$$(grep -c 'data_valid_late\|data_late' $(ECO_CHECKS)/latency_fault/rtl/corr_sample_store.sv)" -eq 7 \
	    || { echo "read-latency-fault: FAIL, the input register was not found"; exit 1; }
	@$(call checks_files,$(ECO_CHECKS)/latency_fault/files.f,$(ECO_CHECKS)/latency_fault/rtl,$(addprefix $(ECO_SRC)/,$(LATENCY_BENCH)))
	@$(call checks_fault,$(ECO_CHECKS)/latency_fault/files.f,read_latency_tb,$(ECO_CHECKS)/latency_fault/run.log,read-latency,^read-latency: FAIL u_corr[0-3] takes 7 cycles,4,read-latency-fault)

# Port properties of the patched bench
eco-check-properties:
	@PROPERTIES_OUT=$(ECO_CHECKS)/properties bash $(ECO_SRC)/tb/swe_mapper_properties_fault.sh

# Layout checks of the ECO'd top
ECO_LAYOUT_CHECKS := $(ECO_BUILD)/layout_checks

eco-check-tm2:
	@$(MAKE) --no-print-directory check-tm2-top check-tm2-fault LAYOUT_CHECKS=$(ECO_LAYOUT_CHECKS) \
	    TM2_TOP_GDS=$(ECO_BUILD)/final/swe_mapper.gds

eco-check-antenna:
	@$(MAKE) --no-print-directory check-antenna check-antenna-fault ANTENNA_OUT=$(ECO_BUILD)/antenna \
	    ANTENNA_GDS=$(ECO_BUILD)/final/swe_mapper.gds ANTENNA_DEF=$(ECO_BUILD)/final/swe_mapper.def

eco-check-clock-slew:
	@$(MAKE) --no-print-directory check-clock-slew-top check-clock-slew-fault LAYOUT_CHECKS=$(ECO_LAYOUT_CHECKS) \
	    SLEW_TOP_DB=$(ECO_RESULTS)/6_final.odb SLEW_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics

# The skew and insertion checks read the ECO sign-off's extraction of the top
eco-check-skew:
	@$(MAKE) -k --no-print-directory check-skew check-skew-fault check-skew-spread-fault clock-insertion clock-insertion-fault \
	    LAYOUT_CHECKS=$(ECO_LAYOUT_CHECKS) SKEW_TOP_DB=$(ECO_RESULTS)/6_final.odb SKEW_TOP_PARASITICS=$(ECO_SIGNOFF)/parasitics \
	    CLOCK_INSERTION_DEF=$(ECO_BUILD)/final/swe_mapper.def CLOCK_INSERTION_OUT=$(ECO_LAYOUT_CHECKS)/clock_insertion

# Flat timing across both levels with the ECO'd top, and the partition budgets against it
ECO_FLAT := $(ECO_BUILD)/flat
ECO_FLAT_ARGS = FLAT_TOP=final FLAT_BUILD=$(ECO_FLAT) FLAT_TOP_NETLIST=$(ECO_BUILD)/final/swe_mapper.v \
    FLAT_TOP_SPEF_slow=$(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    FLAT_TOP_SPEF_fast=$(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# The fault run, as release 1.1's, damages the partition's parasitics under the placed top
eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing $(ECO_FLAT_ARGS)
	@$(MAKE) --no-print-directory flat-timing-fault FLAT_BUILD=$(ECO_FLAT)
	@$(MAKE) -k --no-print-directory check-budgets check-budgets-fault BUDGET_FLAT=$(ECO_FLAT) \
	    BUDGET_FAULT=$(ECO_BUILD)/budget_fault

# eqcheck on the sign-off's pair: the ECO'd netlist against the patched synthesis, and a copy
# of the ECO'd netlist with one of the patch's NAND gates made a NOR, which must fail (for a
# metal-only ECO, the first spare NAND that its record uses, else its first spare NOR made a NAND)
ECO_EQ_LIBS = $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(CORR_VIEWS)/swe_correlator_slow.lib
eco_eqcheck = EQCHECK=$(EQCHECK) PYTHON=$(PYTHON) EQ_THREADS=$(NUM_CORES) LIBS='$(ECO_EQ_LIBS)' \
    sh $(TOOLS)/eco_eqcheck.sh $(1) swe_mapper $(ECO_NETLIST) $(2)

eco-equivalence:
	@$(call eco_eqcheck,$(ECO_BUILD)/eqcheck,$(ECO_BUILD)/final/swe_mapper.v)

eco-equivalence-fault:
	@mkdir -p $(ECO_BUILD)/eqcheck_fault
ifeq ($(ECO_METAL_ONLY),)
	@awk '!done && /^ *sg13g2_nand2_1 +eco_conf_[0-9]+ *\(/ { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); print "eqcheck fault: " $$0 > "/dev/stderr"; done = 1 } \
	    { print } END { if (!done) exit 1 }' $(ECO_BUILD)/final/swe_mapper.v > $(ECO_BUILD)/eqcheck_fault/swe_mapper.v \
	    || { echo "eqcheck fault: no NAND gate of the patch found"; exit 1; }
else
	@test -s $(ECO_BUILD)/eco_cells.txt || { echo "eqcheck fault: $(ECO_BUILD)/eco_cells.txt is missing or empty"; exit 1; }
	@from=sg13g2_nand2_1; to=sg13g2_nor2_1; \
	gate=$$(awk -v master=$$from '$$1 == "used" && $$3 == master { print $$2; exit }' $(ECO_BUILD)/eco_cells.txt); \
	if [ -z "$$gate" ]; then \
	    from=sg13g2_nor2_1; to=sg13g2_nand2_1; \
	    gate=$$(awk -v master=$$from '$$1 == "used" && $$3 == master { print $$2; exit }' $(ECO_BUILD)/eco_cells.txt); \
	fi; \
	if [ -z "$$gate" ]; then echo "eqcheck fault: the record uses no spare NAND or NOR gate"; exit 1; fi; \
	awk -v gate="$$gate" -v from=$$from -v to=$$to \
	    '!done && $$1 == from && ($$2 == gate || $$2 == "\\" gate) { sub(from, to); print "eqcheck fault: " $$0 > "/dev/stderr"; done = 1 } \
	    { print } END { if (!done) exit 1 }' $(ECO_BUILD)/final/swe_mapper.v > $(ECO_BUILD)/eqcheck_fault/swe_mapper.v \
	    || { echo "eqcheck fault: the spare gate $$gate ($$from) is not in the netlist"; exit 1; }
endif
	@$(call eco_eqcheck,$(ECO_BUILD)/eqcheck_fault/work,$(ECO_BUILD)/eqcheck_fault/swe_mapper.v) \
	    > $(ECO_BUILD)/eqcheck_fault/run.log 2>&1; status=$$?; tail -2 $(ECO_BUILD)/eqcheck_fault/run.log; \
	    if [ $$status -ne 0 ] && grep -q "is not equivalent\|Found difference" $(ECO_BUILD)/eqcheck_fault/run.log \
	            $(ECO_BUILD)/eqcheck_fault/work/eqcheck.log; then \
	        echo "eqcheck fault: PASS, the damaged netlist was found not equivalent"; \
	    else \
	        echo "eqcheck fault: FAIL, the damaged netlist was not found not equivalent"; exit 1; \
	    fi

# Picture of the ECO'd top, from its GDS
eco-picture:
	@echo "eco: picture of the routed GDS"
	@$(or $(PYTHON_EXE),$(PYTHON)) $(PROJECT_ROOT)/flow/common/gds_picture.py --gds $(ECO_BUILD)/final/swe_mapper.gds \
	    --png $(ECO_BUILD)/swe_mapper_routed.png
