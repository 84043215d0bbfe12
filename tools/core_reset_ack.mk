# Control port around a core reset, in poppy

ACK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ACK_BUILD := $(ACK_ROOT)/build/core_reset_ack
ACK_POPPY ?= poppy
ACK_PYTHON ?= python3
ACK_THREADS ?= 4
ACK_TIMEOUT ?= 600
ACK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ACK_KIT_MODELS := $(ACK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(ACK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(ACK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(ACK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
ACK_BENCH := $(ACK_ROOT)/tb/core_reset_ack_tb.sv
ACK_PATCH := $(ACK_ROOT)/changes/core_reset_crossing.patch
ACK_FAULT := $(ACK_BUILD)/fault
ACK_SHORT := $(ACK_BUILD)/short_reset
# Sweeps A to C at three control clocks, sweep D at three
ACK_SUMMARIES := 12

.PHONY: core-reset-ack core-reset-ack-fault

# File list: the RTL of design.json, from SOURCE (the project or a copy of it), where a file
# that a copy does not hold is left out; then the kit's models and the bench
# $(call ack_files,LIST,SOURCE)
ack_files = mkdir -p $(dir $(1)) && $(ACK_PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); source = sys.argv[2]; \
    files = [os.path.join(source, name) for name in design["files"]]; \
    left_out = [name for name in files if not os.path.exists(name)] if source != sys.argv[3] else []; \
    files = [name for name in files if name not in left_out] + sys.argv[4:]; \
    missing = [name for name in files if not os.path.exists(name)]; \
    sys.stderr.write("".join("core-reset-ack: %s is not in the copy, left out\n" % name for name in left_out)); \
    sys.stderr.write("".join("core-reset-ack: FAIL, %s is missing\n" % name for name in missing)); \
    print("\n".join(files)); sys.exit(1 if missing else 0)' \
    $(ACK_ROOT)/design.json $(2) $(ACK_ROOT) $(ACK_KIT_MODELS) $(ACK_BENCH) > $(1)

# Run the bench under a wall-clock limit; exit 124 is the limit
# $(call ack_run,LIST,LOG,PLUSARGS)
ack_run = cd $(ACK_ROOT) && timeout $(ACK_TIMEOUT) $(ACK_POPPY) sim -nospecify --threads $(ACK_THREADS) \
    --build-threads $(ACK_THREADS) -f $(1) --top core_reset_ack_tb --seed 1 $(3) > $(2) 2>&1

# Every sweep on the RTL
core-reset-ack:
	@echo "core-reset-ack: RTL, log in $(ACK_BUILD)/rtl/run.log"
	@$(call ack_files,$(ACK_BUILD)/rtl/files.f,$(ACK_ROOT))
	@start=$$(date +%s); $(call ack_run,$(ACK_BUILD)/rtl/files.f,$(ACK_BUILD)/rtl/run.log); \
	    status=$$?; grep -h "^core-reset-ack:\|^BENCH" $(ACK_BUILD)/rtl/run.log; \
	    grep -h "^ERROR" $(ACK_BUILD)/rtl/run.log | head -20; \
	    echo "core-reset-ack: $$(( $$(date +%s) - start )) s"; \
	    if test $$status -eq 124; then echo "core-reset-ack: FAIL, no verdict within $(ACK_TIMEOUT) s"; exit 1; fi; \
	    grep -q "^BENCH" $(ACK_BUILD)/rtl/run.log || tail -5 $(ACK_BUILD)/rtl/run.log; \
	    test "$$(grep -c "^core-reset-ack: ctrl_clk .* sweep [ABCD] (.*): [0-9]* phases" $(ACK_BUILD)/rtl/run.log)" -eq $(ACK_SUMMARIES) \
	        || { echo "core-reset-ack: FAIL, fewer than $(ACK_SUMMARIES) sweep summaries, see $(ACK_BUILD)/rtl/run.log"; exit 1; }; \
	    test $$status -eq 0 && test "$$(grep -h "^BENCH" $(ACK_BUILD)/rtl/run.log | tail -1)" = "BENCH PASS" \
	        || { echo "core-reset-ack: FAIL, see $(ACK_BUILD)/rtl/run.log"; exit 1; }

# The RTL before the core reset crossing change must fail, on the acknowledge at E, and sweep D
# with ctrl_rst_n under its minimum must fail on an early acknowledge or a wrong word
core-reset-ack-fault:
	@echo "core-reset-ack-fault: copy of rtl/ with $(notdir $(ACK_PATCH)) taken out"
	@rm -rf $(ACK_FAULT) && mkdir -p $(ACK_FAULT)
	@cp -R $(ACK_ROOT)/rtl $(ACK_FAULT)/
	@patch -d $(ACK_FAULT) -p1 -R --batch --fuzz=0 --no-backup-if-mismatch < $(ACK_PATCH) > $(ACK_FAULT)/patch.log 2>&1 \
	    || { cat $(ACK_FAULT)/patch.log; echo "core-reset-ack-fault: FAIL, the patch does not come out of the copy"; exit 1; }
	@test ! -e $(ACK_FAULT)/rtl/common/bit_sync_clear_first.sv \
	    || { echo "core-reset-ack-fault: FAIL, the copy still holds bit_sync_clear_first.sv"; exit 1; }
	@$(call ack_files,$(ACK_FAULT)/files.f,$(ACK_FAULT))
	@start=$$(date +%s); $(call ack_run,$(ACK_FAULT)/files.f,$(ACK_FAULT)/run.log); \
	    status=$$?; grep -h "^core-reset-ack:\|^BENCH" $(ACK_FAULT)/run.log; \
	    grep -h "^ERROR" $(ACK_FAULT)/run.log | head -5; \
	    echo "core-reset-ack-fault: $$(( $$(date +%s) - start )) s"; \
	    if test $$status -eq 124; then echo "core-reset-ack-fault: FAIL, no verdict within $(ACK_TIMEOUT) s"; exit 1; fi; \
	    if test $$status -eq 0 || test "$$(grep -h "^BENCH" $(ACK_FAULT)/run.log | tail -1)" = "BENCH PASS"; then \
	        echo "core-reset-ack-fault: FAIL, the bench passed on the RTL before the change"; exit 1; fi; \
	    grep -q "^BENCH FAIL: " $(ACK_FAULT)/run.log \
	        || { tail -5 $(ACK_FAULT)/run.log; echo "core-reset-ack-fault: FAIL, the bench gave no verdict, see $(ACK_FAULT)/run.log"; exit 1; }; \
	    grep -q "^core-reset-ack: rule last-cycle: [1-9][0-9]* errors" $(ACK_FAULT)/run.log \
	        || { echo "core-reset-ack-fault: FAIL, the bench failed for another reason, see $(ACK_FAULT)/run.log"; exit 1; }; \
	    echo "core-reset-ack-fault: failed as expected, $$(grep -h "^core-reset-ack: rule last-cycle:" $(ACK_FAULT)/run.log | sed 's/^core-reset-ack: rule last-cycle: //') where core_rst_n fell in the last ctrl_clk cycle before E and reg_ack did not rise at E"
	@echo "core-reset-ack-fault: RTL, sweep D at ctrl_clk 3.6 ns with ctrl_rst_n held 14.4 ns, log in $(ACK_SHORT)/run.log"
	@$(call ack_files,$(ACK_SHORT)/files.f,$(ACK_ROOT))
	@start=$$(date +%s); $(call ack_run,$(ACK_SHORT)/files.f,$(ACK_SHORT)/run.log,+short_ctrl_reset); \
	    status=$$?; grep -h "^core-reset-ack:\|^BENCH" $(ACK_SHORT)/run.log; \
	    grep -h "^ERROR" $(ACK_SHORT)/run.log | head -5; \
	    echo "core-reset-ack-fault: $$(( $$(date +%s) - start )) s"; \
	    if test $$status -eq 124; then echo "core-reset-ack-fault: FAIL, no verdict within $(ACK_TIMEOUT) s"; exit 1; fi; \
	    if test $$status -eq 0 || test "$$(grep -h "^BENCH" $(ACK_SHORT)/run.log | tail -1)" = "BENCH PASS"; then \
	        echo "core-reset-ack-fault: FAIL, sweep D passed with ctrl_rst_n under its minimum"; exit 1; fi; \
	    grep -q "^BENCH FAIL: " $(ACK_SHORT)/run.log \
	        || { tail -5 $(ACK_SHORT)/run.log; echo "core-reset-ack-fault: FAIL, the bench gave no verdict, see $(ACK_SHORT)/run.log"; exit 1; }; \
	    grep -q "^core-reset-ack: ctrl_clk 3.600 ns sweep D (control reset): [0-9]* phases" $(ACK_SHORT)/run.log \
	        || { echo "core-reset-ack-fault: FAIL, sweep D did not finish, see $(ACK_SHORT)/run.log"; exit 1; }; \
	    grep -q "^core-reset-ack: rule \(early-ack\|read-word\): [1-9][0-9]* errors" $(ACK_SHORT)/run.log \
	        || { echo "core-reset-ack-fault: FAIL, the bench failed for another reason, see $(ACK_SHORT)/run.log"; exit 1; }; \
	    echo "core-reset-ack-fault: failed as expected, $$(grep -h "^core-reset-ack: rule \(early-ack\|read-word\):" $(ACK_SHORT)/run.log | sed 's/^core-reset-ack: rule //' | paste -sd ',' | sed 's/,/, /g') with ctrl_rst_n held 14.4 ns"
	@echo "core-reset-ack-fault: PASS, both fault runs failed for the expected reason"
