# Design intent checks in the simulator, with faults

POPPY ?= poppy
PYTHON ?= python3
DESIGN_CHECKS_BUILD := $(PROJECT_ROOT)/build/design_checks
DESIGN_CHECKS_BENCH_SRC := $(DESIGN_CHECKS_BUILD)/bench_src
DESIGN_CHECKS_PATCHES := $(PROJECT_ROOT)/eco/confidence_threshold/bench.patch \
                         $(PROJECT_ROOT)/eco/error_halt/bench.patch
DESIGN_CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
DESIGN_CHECKS_MODELS := $(DESIGN_CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(DESIGN_CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(DESIGN_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(DESIGN_CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
DESIGN_CHECKS_TESTS ?= workload resets_mid_traffic corner_cases ready_random

.PHONY: design-checks design-checks-fault

# Locked bench copy: tb, tests/cases and model with both bench patches
$(DESIGN_CHECKS_BENCH_SRC)/.patched: $(DESIGN_CHECKS_PATCHES)
	@echo "design-checks: copying the locked bench to $(DESIGN_CHECKS_BENCH_SRC)"
	@rm -rf $(DESIGN_CHECKS_BENCH_SRC) && mkdir -p $(DESIGN_CHECKS_BENCH_SRC)
	@cd $(PROJECT_ROOT) && git ls-files tb tests/cases model | tar cf - -T - | tar xf - -C $(DESIGN_CHECKS_BENCH_SRC)
	@for patch in $(DESIGN_CHECKS_PATCHES); do \
	    patch -d $(DESIGN_CHECKS_BENCH_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	        || { echo "design-checks: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# File list: design.json's RTL from the copy in RTL_DIR, the kit's models, the checks, the locked bench
# $(call design_checks_files,RTL_DIR,LIST)
design_checks_files = $(PYTHON) -c 'import json, sys; \
    design = json.load(open(sys.argv[1])); rtl = sys.argv[2]; \
    bench = [name.replace("build/bench/src", sys.argv[3]) for name in design["bench"]["files"]]; \
    print("\n".join([name.replace("rtl/", rtl + "/", 1) for name in design["files"]] + sys.argv[4:] + bench))' \
    $(PROJECT_ROOT)/design.json $(1) $(DESIGN_CHECKS_BENCH_SRC) $(DESIGN_CHECKS_MODELS) \
    $(PROJECT_ROOT)/tb/design_checks.sv > $(2)

# One bench entry; its exit status goes to LOG.status
# $(call design_checks_run,LIST,TEST,LOG)
design_checks_run = cd $(PROJECT_ROOT) && $(POPPY) sim -f $(1) --top swe_mapper_tb --seed 1 -nospecify \
    +test=$(2) +cases=$(DESIGN_CHECKS_BENCH_SRC)/tests/cases/ +period_ns=7.5 > $(3) 2>&1; \
    echo $$? > $(3).status

# The unchanged RTL passes every entry that a fault uses, with no check failing
design-checks: $(DESIGN_CHECKS_BENCH_SRC)/.patched
	@mkdir -p $(DESIGN_CHECKS_BUILD)/clean
	@rm -rf $(DESIGN_CHECKS_BUILD)/clean/rtl && cp -r $(PROJECT_ROOT)/rtl $(DESIGN_CHECKS_BUILD)/clean/rtl
	@$(call design_checks_files,$(DESIGN_CHECKS_BUILD)/clean/rtl,$(DESIGN_CHECKS_BUILD)/clean/files.f)
	@for test in $(DESIGN_CHECKS_TESTS); do \
	    log=$(DESIGN_CHECKS_BUILD)/clean/$$test.log; \
	    echo "design-checks: unchanged RTL, +test=$$test"; \
	    $(call design_checks_run,$(DESIGN_CHECKS_BUILD)/clean/files.f,$$test,$$log); \
	    status=$$(cat $$log.status); \
	    if test $$status -ne 0 || grep -q "^ERROR:" $$log || test "$$(grep -h '^BENCH' $$log | tail -1)" != "BENCH PASS"; then \
	        echo "design-checks: FAIL on +test=$$test (exit $$status), see $$log"; exit 1; fi; \
	    echo "design-checks: +test=$$test passed"; \
	done
	@echo "design-checks: PASS"

# Faults, one sed script each, written as the sign-off's mutants act on the RTL
DESIGN_FAULT_issue_open := s/ \& ~job_valid\[target\] \& ~entry_valid\[DEPTH-1\];/ \& ~job_valid[target];/
DESIGN_FAULT_quotient_check := /quotient <= {quotient\[13:0\], fits};/{n;s/end/end else if (check) quotient <= {quotient[13:0], fits};/}
DESIGN_FAULT_remainder_idle := /quotient <= {quotient\[13:0\], fits};/{n;s/end/end else remainder <= fits ? partial - {1'b0, denominator} : partial;/}
DESIGN_FAULT_root_out_of_map := s/((state == DECIDE) \&\& !out_of_map \&\& /((state == DECIDE) \&\& /
DESIGN_FAULT_curve_every_cycle := s/if (state == CURVE) begin/if (1'b1) begin/
DESIGN_FAULT_cycle_reset := 0,/cycle <= '0;/{/cycle <= '0;/d}
DESIGN_FAULT_energy_row := s/(energy_count\[5:4\] == 2'd1)/(energy_count[5:4] == 2'd0)/
DESIGN_FAULT_window_wait := s/if (normalize_idle) begin/if (!normalize_idle) state <= state_t'(3'd7); else begin/

# Change one line in a copy of rtl/; the entry must fail on the named assertion
# $(call design_checks_fault,NAME,FILE,TEST,ASSERTION)
design_checks_fault = dir=$(DESIGN_CHECKS_BUILD)/$(1); \
    echo "design-checks-fault: $(1) in $(2), +test=$(3)"; \
    rm -rf $$dir && mkdir -p $$dir && cp -r $(PROJECT_ROOT)/rtl $$dir/rtl && sed -i "$(DESIGN_FAULT_$(1))" $$dir/rtl/$(2); \
    test "$$(diff $(PROJECT_ROOT)/rtl/$(2) $$dir/rtl/$(2) | grep -c '^<')" -eq 1 \
        || { echo "design-checks-fault: FAIL, the line of $(1) was not found"; exit 1; }; \
    $(call design_checks_files,$$dir/rtl,$$dir/files.f); \
    $(call design_checks_run,$$dir/files.f,$(3),$$dir/run.log); \
    status=$$(cat $$dir/run.log.status); count=$$(grep -c "^ERROR:.*$(4)" $$dir/run.log); \
    if test $$status -eq 0 || test $$count -eq 0; then \
        echo "design-checks-fault: FAIL, $(1) was not caught (exit $$status), see $$dir/run.log"; exit 1; fi; \
    echo "design-checks-fault: $(1) caught by $(4), $$count failures (exit $$status), the first:"; \
    grep -m1 -A1 "^ERROR:.*$(4)" $$dir/run.log

# Every fault on its own entry, after the unchanged RTL has passed them
design-checks-fault: design-checks
	@$(call design_checks_fault,issue_open,top/job_dispatcher.sv,ready_random,d1_job_gate_opens_on_room)
	@$(call design_checks_fault,quotient_check,corr/corr_divider.sv,workload,d3_quotient_holds)
	@$(call design_checks_fault,remainder_idle,corr/corr_divider.sv,workload,d4_remainder_holds)
	@$(call design_checks_fault,root_out_of_map,corr/corr_normalize.sv,workload,d5_root_is_used)
	@$(call design_checks_fault,curve_every_cycle,corr/corr_normalize.sv,workload,d6_curve_terms_hold)
	@$(call design_checks_fault,cycle_reset,corr/corr_accumulate_control.sv,resets_mid_traffic,d7_cycle_within_row)
	@$(call design_checks_fault,energy_row,corr/corr_accumulate_control.sv,workload,d8_energy_waits_for_own_row)
	@$(call design_checks_fault,window_wait,corr/corr_peak_search.sv,ready_random,d11_window_waits)
	@echo "design-checks-fault: PASS"
