# Clock gate checks in the simulator, with faults

POPPY ?= poppy
PYTHON ?= python3
CLOCK_GATE_BUILD := $(PROJECT_ROOT)/build/clock_gate_checks
CLOCK_GATE_BENCH_SRC := $(CLOCK_GATE_BUILD)/bench_src
CLOCK_GATE_BENCH_PATCHES := $(PROJECT_ROOT)/eco/confidence_threshold/bench.patch \
                            $(PROJECT_ROOT)/eco/error_halt/bench.patch
CLOCK_GATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CLOCK_GATE_MODELS := $(CLOCK_GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(CLOCK_GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(CLOCK_GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(CLOCK_GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

.PHONY: clock-gate-checks clock-gate-checks-fault

# Locked bench copy: tb, tests/cases and model with both bench patches
$(CLOCK_GATE_BENCH_SRC)/.patched: $(CLOCK_GATE_BENCH_PATCHES)
	@echo "clock-gate-checks: copying the locked bench to $(CLOCK_GATE_BENCH_SRC)"
	@rm -rf $(CLOCK_GATE_BENCH_SRC) && mkdir -p $(CLOCK_GATE_BENCH_SRC)
	@cd $(PROJECT_ROOT) && git ls-files tb tests/cases model | tar cf - -T - | tar xf - -C $(CLOCK_GATE_BENCH_SRC)
	@for patch in $(CLOCK_GATE_BENCH_PATCHES); do \
	    patch -d $(CLOCK_GATE_BENCH_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	        || { echo "clock-gate-checks: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# File list: design.json's RTL from the copy in RTL_DIR, the kit's models, the locked bench, the checks
# $(call clock_gate_files,RTL_DIR,LIST)
clock_gate_files = $(PYTHON) -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); rtl = sys.argv[2]; \
    bench = [name.replace("build/bench/src", sys.argv[3]) for name in design["bench"]["files"]]; \
    print("\n".join([name.replace("rtl/", rtl + "/", 1) for name in design["files"]] + sys.argv[4:] + bench))' \
    $(PROJECT_ROOT)/design.json $(1) $(CLOCK_GATE_BENCH_SRC) $(CLOCK_GATE_MODELS) \
    $(PROJECT_ROOT)/tb/clock_gate_checks.sv > $(2)

# One bench entry; its exit status goes to LOG.status
# $(call clock_gate_run,LIST,TEST,LOG)
clock_gate_run = cd $(PROJECT_ROOT) && $(POPPY) sim -f $(1) --top swe_mapper_tb --seed 1 -nospecify \
    +test=$(2) +cases=$(CLOCK_GATE_BENCH_SRC)/tests/cases/ +period_ns=7.5 > $(3) 2>&1; \
    echo $$? > $(3).status

# The unchanged RTL passes every entry that a fault uses
clock-gate-checks: $(CLOCK_GATE_BENCH_SRC)/.patched
	@mkdir -p $(CLOCK_GATE_BUILD)/clean
	@rm -rf $(CLOCK_GATE_BUILD)/clean/rtl && cp -r $(PROJECT_ROOT)/rtl $(CLOCK_GATE_BUILD)/clean/rtl
	@$(call clock_gate_files,$(CLOCK_GATE_BUILD)/clean/rtl,$(CLOCK_GATE_BUILD)/clean/files.f)
	@for test in resets_mid_traffic workload; do \
	    log=$(CLOCK_GATE_BUILD)/clean/$$test.log; \
	    echo "clock-gate-checks: unchanged RTL, +test=$$test"; \
	    $(call clock_gate_run,$(CLOCK_GATE_BUILD)/clean/files.f,$$test,$$log); \
	    status=$$(cat $$log.status); \
	    if test $$status -ne 0 || grep -q "^ERROR:" $$log || test "$$(grep -h '^BENCH' $$log | tail -1)" != "BENCH PASS"; then \
	        echo "clock-gate-checks: FAIL on +test=$$test (exit $$status), see $$log"; exit 1; fi; \
	    echo "clock-gate-checks: +test=$$test passed"; \
	done
	@echo "clock-gate-checks: PASS"

# Change one line in a copy of rtl/; the entry must fail on the named assertion
# $(call clock_gate_fault,NAME,FILE,TEST,SED,ASSERTION)
clock_gate_fault = dir=$(CLOCK_GATE_BUILD)/$(1); \
    echo "clock-gate-checks-fault: $(1) in $(2), +test=$(3)"; \
    rm -rf $$dir && mkdir -p $$dir && cp -r $(PROJECT_ROOT)/rtl $$dir/rtl && sed -i "$(4)" $$dir/rtl/$(2); \
    test "$$(diff $(PROJECT_ROOT)/rtl/$(2) $$dir/rtl/$(2) | grep -c '^<')" -eq 1 \
        || { echo "clock-gate-checks-fault: FAIL, the line of $(1) was not found"; exit 1; }; \
    $(call clock_gate_files,$$dir/rtl,$$dir/files.f); \
    $(call clock_gate_run,$$dir/files.f,$(3),$$dir/run.log); \
    status=$$(cat $$dir/run.log.status); count=$$(grep -c "^ERROR:.*$(5)" $$dir/run.log); \
    if test $$status -eq 0 || test $$count -eq 0; then \
        echo "clock-gate-checks-fault: FAIL, $(1) was not caught (exit $$status), see $$dir/run.log"; exit 1; fi; \
    echo "clock-gate-checks-fault: $(1) caught by $(5), $$count failures (exit $$status), the first:"; \
    grep -m1 -A1 "^ERROR:.*$(5)" $$dir/run.log

# Stage history of two cycles, stage history reset to 000, crossbar gate without the read's second cycle
clock-gate-checks-fault: clock-gate-checks
	@$(call clock_gate_fault,history_two,corr/corr_peak_search.sv,resets_mid_traffic,s/(busy_history != 3.b000)/(busy_history[1:0] != 2'b00)/,g3_closed_holds_next)
	@$(call clock_gate_fault,history_reset,corr/corr_peak_search.sv,resets_mid_traffic,s/busy_history <= 3.b111;/busy_history <= 3'b000;/,g3_closed_holds_next)
	@$(call clock_gate_fault,crossbar_valid,top/window_crossbar.sv,workload,s/selecting\[port\] || rd_data_valid\[port\] || !settled/selecting[port] || !settled/,g5_closed_idle)
	@echo "clock-gate-checks-fault: PASS"
