# Release 1.4: halt on error from release 1.3's spare cells, in the metal layers alone

HALT_PATCH_SOURCE := $(PROJECT_ROOT)/eco/error_halt/patch.txt
HALT_SPARE_TYPES := sg13g2_a22oi_1 sg13g2_buf_2 sg13g2_inv_2 sg13g2_mux2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_o21ai_1
HALT_BUILD := $(PROJECT_ROOT)/build/eco/error_halt

# The new wire keeps to Metal2 to Metal4 and Metal1's pin access, and no net with wire on the
# layers above, or on the vias that reach them, is routed again
HALT_MIN_LAYER := Metal2
HALT_MAX_LAYER := Metal4
HALT_KEEP_LAYERS := Metal5 TopMetal1 TopMetal2

.PHONY: eco-layout-error_halt

# The patch, resolved on the released netlist and checked against the patched synthesis
$(HALT_BUILD)/spare_patch.tcl: $(HALT_PATCH_SOURCE) $(PROJECT_ROOT)/scripts/eco_spare_patch.py \
        $(PROJECT_ROOT)/scripts/eco_cones.py $(HALT_BUILD)/synth/swe_mapper.v
	@echo "eco: spare-cell patch against the released netlist"
	@$(PYTHON) $(PROJECT_ROOT)/scripts/eco_spare_patch.py --frozen $(ECO_FROZEN_NETLIST) \
	    --patched $(HALT_BUILD)/synth/swe_mapper.v --patch $(HALT_PATCH_SOURCE) \
	    --lib $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(CORR_VIEWS)/swe_correlator_slow.lib \
	    --spare-types $(HALT_SPARE_TYPES) --out $(HALT_BUILD)/spare_patch.json --tcl $@ \
	    > $(HALT_BUILD)/spare_patch.log 2>&1 || { tail -20 $(HALT_BUILD)/spare_patch.log; rm -f $@; exit 1; }
	@grep -h "takes\|miss\|proved" $(HALT_BUILD)/spare_patch.log

eco-layout-error_halt: $(HALT_BUILD)/spare_patch.tcl
	@mkdir -p $(ECO_RESULTS) $(HALT_BUILD)/reports $(HALT_BUILD)/final
	@echo "eco: patch wired from the spare cells of the released top"
	@$(call laypnr_run,$(PROJECT_ROOT)/eco/error_halt/eco.tcl,$(HALT_BUILD)/eco.log, \
	    ECO_START=$(HALT_BUILD)/start.odb ECO_SDC=$(TOP_SDC_FUNC) ECO_PATCH=$(HALT_BUILD)/spare_patch.tcl \
	    ECO_LIBS_slow='$(ECO_LIBS_slow)' ECO_LIBS_fast='$(ECO_LIBS_fast)' ECO_THREADS=$(NUM_CORES) \
	    ECO_PREFIX=eco_halt_ ECO_RECORD=$(HALT_BUILD)/eco_cells.txt ECO_MAX_FANOUT=8 ECO_REGISTER_BESIDE='u_regs.enable$$_DFFE_PP0P_' \
	    ECO_HELD_ROUTE=$(PROJECT_ROOT)/eco/confidence_threshold/held_route.tcl \
	    ECO_HOLD_MARGIN_UM=$(ECO_HOLD_MARGIN_UM) ECO_HOLD_FREE_LAYERS='$(ECO_HOLD_FREE_LAYERS)' \
	    ECO_HOLD_CLOCK_PAD_UM=$(ECO_HOLD_CLOCK_PAD_UM) ECO_HOLD_CLOCK_PAD_LAYERS='$(ECO_HOLD_CLOCK_PAD_LAYERS)' \
	    ECO_MIN_LAYER=$(HALT_MIN_LAYER) ECO_MAX_LAYER=$(HALT_MAX_LAYER) ECO_KEEP_LAYERS='$(HALT_KEEP_LAYERS)' \
	    ECO_RULES=$(TOP_ECO_RULES) \
	    ECO_REPORTS=$(HALT_BUILD)/reports ECO_OUT=$(ECO_RESULTS)/6_1_fill)
	@grep -h "^eco: \|Number of violations" $(HALT_BUILD)/eco.log | grep -v "free spare" | tail -24
	@echo "eco: final report and GDS"
	@$(call orfs,$(TOP_CONFIG),$(TOP_FLOW),do-6_report do-gds FLOW_VARIANT=error_halt $(TOP_ORFS_EXTRA)) \
	    > $(HALT_BUILD)/final.log 2>&1 || { tail -30 $(HALT_BUILD)/final.log; exit 1; }
	@cp $(ECO_RESULTS)/6_final.def $(HALT_BUILD)/final/swe_mapper.def
	@cp $(ECO_RESULTS)/6_final.v $(HALT_BUILD)/final/swe_mapper.v
	@cp $(ECO_RESULTS)/6_final.gds $(HALT_BUILD)/final/swe_mapper.gds
	$(call top_tree_timing,$(ECO_RESULTS)/6_final.odb,eco_error_halt,1,$(ECO_RESULTS)/6_final_rcx.spef)
	@echo "eco: DEF, netlist and GDS in $(HALT_BUILD)/final"

# The patch check must fail on a damaged copy of the patch: the ID term read on the CTRL address
.PHONY: eco-spare-patch-fault
eco-spare-patch-fault: $(HALT_BUILD)/spare_patch.tcl
	@mkdir -p $(HALT_BUILD)/spare_patch_fault
	@sed '/^gate sg13g2_a22oi_1 rdata8_next_n /s/B2=id_address/B2=ctrl_address/' $(HALT_PATCH_SOURCE) \
	    > $(HALT_BUILD)/spare_patch_fault/patch.txt
	@test "$$(diff $(HALT_PATCH_SOURCE) $(HALT_BUILD)/spare_patch_fault/patch.txt | grep -c '^>')" -eq 1 \
	    || { echo "eco-spare-patch-fault: FAIL, the ID term was not found in the patch"; exit 1; }
	@$(PYTHON) $(PROJECT_ROOT)/scripts/eco_spare_patch.py --frozen $(ECO_FROZEN_NETLIST) \
	    --patched $(HALT_BUILD)/synth/swe_mapper.v --patch $(HALT_BUILD)/spare_patch_fault/patch.txt \
	    --lib $(KIT_LIB_slow) $(TOP_SRAM_LIB_slow) $(CORR_VIEWS)/swe_correlator_slow.lib \
	    --spare-types $(HALT_SPARE_TYPES) --out $(HALT_BUILD)/spare_patch_fault/patch.json \
	    --tcl $(HALT_BUILD)/spare_patch_fault/patch.tcl > $(HALT_BUILD)/spare_patch_fault/run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q "acc_rdata\[8\].* MISSES" $(HALT_BUILD)/spare_patch_fault/run.log; then \
	        echo "eco-spare-patch-fault: PASS, the damaged patch misses acc_rdata[8]"; \
	    else \
	        tail -5 $(HALT_BUILD)/spare_patch_fault/run.log; \
	        echo "eco-spare-patch-fault: FAIL, the damaged patch was not found wrong (exit $$status)"; exit 1; \
	    fi
