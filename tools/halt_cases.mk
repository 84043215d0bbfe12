# Halt on error cases in the simulator, on release 1.4's bench

HALT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HALT_BUILD := $(HALT_ROOT)/build/halt_cases
HALT_SRC := $(HALT_BUILD)/src
HALT_POPPY ?= poppy
HALT_PYTHON ?= python3
HALT_SEED ?= 1
HALT_THREADS ?= 4
HALT_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
HALT_KIT_MODELS := $(HALT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                   $(HALT_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(HALT_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(HALT_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
HALT_PATCHES := $(HALT_ROOT)/eco/confidence_threshold/bench.patch $(HALT_ROOT)/eco/error_halt/bench.patch
HALT_LOCKED := $(shell cd $(HALT_ROOT) && git ls-files tb tests/cases model 2>/dev/null)
HALT_BENCH := $(HALT_SRC)/tb/beat_source.sv $(HALT_SRC)/tb/ctrl_master.sv $(HALT_SRC)/tb/pixel_sink.sv \
              $(HALT_SRC)/tb/swe_mapper_properties.sv \
              $(HALT_ROOT)/tb/dispatcher_halt_check.sv $(HALT_ROOT)/tb/halt_cases_tb.sv
HALT_FAULT := $(HALT_BUILD)/fault
HALT_TESTS := recovery_window,ctrl_reset_clear,core_reset_ctrl,complete_map

.PHONY: halt-cases halt-cases-fault

# Patched copy of the bench, the cases and the model, both bench patches in release order
$(HALT_SRC)/.patched: $(HALT_PATCHES) $(addprefix $(HALT_ROOT)/,$(HALT_LOCKED))
	@echo "halt-cases: patching a copy of the bench"
	@rm -rf $(HALT_SRC) && mkdir -p $(HALT_SRC)
	@cd $(HALT_ROOT) && tar cf - $(HALT_LOCKED) | tar xf - -C $(HALT_SRC)
	@for patch in $(HALT_PATCHES); do \
	    patch -d $(HALT_SRC) -p1 --batch --forward --no-backup-if-mismatch < $$patch > $(HALT_SRC)/$$(basename $$patch).log 2>&1 \
	        || { cat $(HALT_SRC)/$$(basename $$patch).log; echo "halt-cases: FAIL, $$(basename $$patch) does not apply"; exit 1; }; \
	done
	@touch $@

# File list: the RTL of design.json, each file found in FAULT_DIR taken from there instead,
# then the kit's models and the bench
# $(call halt_files,LIST,FAULT_DIR)
halt_files = mkdir -p $(dir $(1)) && $(HALT_PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); fault = sys.argv[2]; \
    files = [os.path.join(fault, os.path.basename(name)) \
             if fault and os.path.exists(os.path.join(fault, os.path.basename(name))) else name \
             for name in design["files"]]; \
    print("\n".join(files + sys.argv[3:]))' \
    $(HALT_ROOT)/design.json '$(2)' $(HALT_KIT_MODELS) $(HALT_BENCH) > $(1)

# Run the bench; passes on exit 0 with BENCH PASS as its last verdict
# $(call halt_run,LIST,LOG,TESTS)
halt_run = cd $(HALT_ROOT) && $(HALT_POPPY) sim -nospecify --threads $(HALT_THREADS) --build-threads $(HALT_THREADS) \
    -f $(1) --top halt_cases_tb --seed $(HALT_SEED) +test=$(3) +cases=$(HALT_SRC)/tests/cases/ > $(2) 2>&1

# Every case on the RTL
halt-cases: $(HALT_SRC)/.patched
	@echo "halt-cases: RTL, log in $(HALT_BUILD)/rtl/run.log"
	@$(call halt_files,$(HALT_BUILD)/rtl/files.f,)
	@start=$$(date +%s); $(call halt_run,$(HALT_BUILD)/rtl/files.f,$(HALT_BUILD)/rtl/run.log,$(HALT_TESTS)); \
	    status=$$?; grep -h "^halt-cases:\|^BENCH\|core cycles" $(HALT_BUILD)/rtl/run.log; \
	    echo "halt-cases: $$(( $$(date +%s) - start )) s"; \
	    test $$status -eq 0 && test "$$(grep -h "^BENCH" $(HALT_BUILD)/rtl/run.log | tail -1)" = "BENCH PASS" \
	        || { echo "halt-cases: FAIL, see $(HALT_BUILD)/rtl/run.log"; exit 1; }

# A copy of the dispatcher that takes run one cycle late must fail the complete map case
halt-cases-fault: $(HALT_SRC)/.patched
	@echo "halt-cases-fault: copy of job_dispatcher.sv that issues on run delayed by one register"
	@mkdir -p $(HALT_FAULT)/rtl
	@sed -e 's/ & enable & / \& enable_late \& /' \
	     -e 's/^    localparam int DEPTH = 16;$$/&\n\n    logic enable_late;\n    always_ff @(posedge clk or negedge rst_n)\n        if (!rst_n) enable_late <= 1'"'"'b0;\n        else enable_late <= enable;/' \
	     $(HALT_ROOT)/rtl/top/job_dispatcher.sv > $(HALT_FAULT)/rtl/job_dispatcher.sv
	@test "$$(diff $(HALT_ROOT)/rtl/top/job_dispatcher.sv $(HALT_FAULT)/rtl/job_dispatcher.sv | grep -c '^[<>]')" -eq 9 \
	    || { echo "halt-cases-fault: FAIL, the dispatcher's two uses of enable were not found"; exit 1; }
	@$(call halt_files,$(HALT_FAULT)/files.f,$(HALT_FAULT)/rtl)
	@start=$$(date +%s); $(call halt_run,$(HALT_FAULT)/files.f,$(HALT_FAULT)/run.log,complete_map); \
	    status=$$?; grep -h "^halt-cases:\|^BENCH\|^ERROR" $(HALT_FAULT)/run.log | head -20; \
	    echo "halt-cases-fault: $$(( $$(date +%s) - start )) s"; \
	    if test $$status -eq 0 || test "$$(grep -h "^BENCH" $(HALT_FAULT)/run.log | tail -1)" = "BENCH PASS"; then \
	        echo "halt-cases-fault: FAIL, the cases passed on the faulty copy"; exit 1; fi; \
	    grep -q "n + 3\|rose after a cycle without run" $(HALT_FAULT)/run.log \
	        || { echo "halt-cases-fault: FAIL, the faulty copy failed for another reason, see $(HALT_FAULT)/run.log"; exit 1; }; \
	    echo "halt-cases-fault: PASS, the complete map case failed on the faulty copy"
