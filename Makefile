# mutare-swe build

SIGNOFF ?= signoff
CI_OUT := build/ci

# The bench that release 1.4 signed off: the locked testbench, cases and model with release 1.2's
# and release 1.4's bench patches applied to a copy, in that order
BENCH_SRC := build/bench/src
BENCH_PATCHES := eco/confidence_threshold/bench.patch eco/error_halt/bench.patch
BENCH_FILES := $(shell git ls-files tb tests/cases model 2>/dev/null)

.PHONY: all
all: help

.PHONY: help
help:
	@echo "Targets are listed in the README."

# The test command of the README, run by CI
.PHONY: test
test:
	@bash scripts/run_steps.sh \
	    "lock=$(SIGNOFF) lock" \
	    "model=python3 model/check_model.py" \
	    "bench-sources=$(MAKE) --no-print-directory bench-sources" \
	    "halt-cases=$(MAKE) --no-print-directory halt-cases" \
	    "core-reset-ack=$(MAKE) --no-print-directory core-reset-ack" \
	    "port-cycles=$(MAKE) --no-print-directory port-cycles port-cycles-fault" \
	    "mapper-function=$(SIGNOFF) run signoff/swe_mapper.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/swe_mapper" \
	    "control-checks=$(MAKE) --no-print-directory four-state four-state-fault read-latency read-latency-fault check-properties" \
	    "correlator-function=$(SIGNOFF) run signoff/swe_correlator.toml --only lock,design,bench --out $(CI_OUT)/swe_correlator" \
	    "partition-flow=$(MAKE) --no-print-directory ci-partition partition-views CORR_PLACED=" \
	    "top-flow=$(MAKE) --no-print-directory ci-top"

# The top through placement, its early sign-off and the floorplan check of both levels
.PHONY: ci-top
ci-top:
	@$(MAKE) --no-print-directory top-place
	@$(SIGNOFF) run signoff/swe_mapper.toml --early build/swe_mapper/placed.def --out build/swe_mapper/early
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-fault

# Both levels from a clean checkout to GDS, their whole sign-off, the project's own checks, and
# the RTL against release 1.3's with both ECO patches, release 1.5's clock gates and release
# 1.6's control crossing (SIGNOFF_ARGS=--record renews runs/signoff.csv from this run)
.PHONY: signoff
signoff: bench-sources
	@bash scripts/run_steps.sh \
	    "partition-layout=$(MAKE) --no-print-directory partition-final partition-views" \
	    "partition-signoff=$(SIGNOFF) run signoff/swe_correlator.toml --out build/swe_correlator/signoff $(SIGNOFF_ARGS)" \
	    "top-layout=$(MAKE) --no-print-directory top-fix" \
	    "top-signoff=$(SIGNOFF) run signoff/swe_mapper.toml --out build/swe_mapper/signoff $(SIGNOFF_ARGS)" \
	    "views=$(MAKE) --no-print-directory views check-views check-views-fault" \
	    "floorplan=$(MAKE) --no-print-directory check-floorplan check-floorplan-fault" \
	    "scan-flush=$(MAKE) --no-print-directory scan-flush scan-flush-fault" \
	    "four-state=$(MAKE) --no-print-directory four-state four-state-fault" \
	    "read-latency=$(MAKE) --no-print-directory read-latency read-latency-fault" \
	    "port-properties=$(MAKE) --no-print-directory check-properties" \
	    "topmetal2=$(MAKE) --no-print-directory check-tm2 check-tm2-fault" \
	    "antenna=$(MAKE) --no-print-directory check-antenna check-antenna-fault" \
	    "clock-slew=$(MAKE) --no-print-directory check-clock-slew check-clock-slew-fault" \
	    "level-skew=$(MAKE) -k --no-print-directory check-skew check-skew-fault check-skew-spread-fault clock-insertion clock-insertion-fault" \
	    "flat-timing=$(MAKE) --no-print-directory flat-timing FLAT_TOP=final && $(MAKE) --no-print-directory flat-timing-fault && $(MAKE) -k --no-print-directory check-budgets check-budgets-fault" \
	    "correlation=$(MAKE) --no-print-directory correlation correlation-fault" \
	    "spare-table=$(MAKE) --no-print-directory spare-table LAYOUT_RUN=swe_mapper-signoff-12" \
	    "halt-cases=$(MAKE) --no-print-directory halt-cases halt-cases-fault" \
	    "core-reset-ack=$(MAKE) --no-print-directory core-reset-ack core-reset-ack-fault" \
	    "port-cycles=$(MAKE) --no-print-directory port-cycles port-cycles-fault" \
	    "clock-gates=$(MAKE) --no-print-directory clock-gate-checks clock-gate-checks-fault" \
	    "design-checks=$(MAKE) --no-print-directory design-checks design-checks-fault" \
	    "rtl-release=$(MAKE) --no-print-directory rtl-release-check rtl-release-check-fault"

# Tool-specific rules
-include tools/flow.mk
-include tools/partition.mk
-include tools/top.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/checks_sim.mk
-include tools/layout_checks.mk
-include tools/flat.mk
-include tools/views.mk
-include tools/antenna.mk
-include tools/docs.mk
-include tools/correlation.mk
-include tools/ndr_case.mk
-include tools/halt_cases.mk
-include tools/port_cycles.mk
-include tools/core_reset_ack.mk
-include tools/clock_gate_checks.mk
-include tools/design_checks.mk

# Each port property of the bench must fail on the traffic that breaks it, and pass legal traffic
.PHONY: check-properties
check-properties:
	@bash tb/swe_mapper_properties_fault.sh

# Partition port budgets against the flat runs' slack
BUDGET_FLAT ?= build/flat
BUDGET_FAULT ?= build/budget_fault
# The regression keeps only res_data[31:23] and res_data[11:0], so the bits between are untimed flat
BUDGET_UNREAD = $(foreach bit,12 13 14 15 16 17 18 19 20 21 22,res_data[$(bit)])
BUDGET_ARGS = --config signoff/swe_correlator.toml --placements u_corr0 u_corr1 u_corr2 u_corr3 \
    --unread $(BUDGET_UNREAD)

.PHONY: check-budgets
check-budgets:
	@python3 scripts/check_budgets.py --flat $(BUDGET_FLAT) $(BUDGET_ARGS)

# Each damaged copy of the flat runs must fail the budget check by name
.PHONY: check-budgets-fault
check-budgets-fault:
	@python3 tests/faults/budget_fault.py --flat $(BUDGET_FLAT) --out $(BUDGET_FAULT) $(BUDGET_ARGS)

# Copy the committed bench, cases and model, then patch the copy
.PHONY: bench-sources
bench-sources: $(BENCH_SRC)/.patched

$(BENCH_SRC)/.patched: $(BENCH_FILES) $(BENCH_PATCHES)
	@test -n "$(BENCH_FILES)" || { echo "bench: no committed file found under tb, tests/cases or model"; exit 1; }
	@echo "bench: copying tb, tests/cases and model to $(BENCH_SRC)"
	@rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	@tar cf - $(BENCH_FILES) | tar xf - -C $(BENCH_SRC)
	@for patch in $(BENCH_PATCHES); do \
	    log=$(dir $(BENCH_SRC))$$(basename $$(dirname $$patch)).log; \
	    echo "bench: applying $$patch"; \
	    patch -d $(BENCH_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch > $$log 2>&1 \
	        || { cat $$log; echo "bench: FAIL, $$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "bench: patched copy in $(BENCH_SRC)"

# Release 1.3's RTL, from rtl/ with release 1.5's clock gates, release 1.4's and then release
# 1.2's RTL patch taken out
RTL_RELEASE_OUT := build/rtl_release
RTL_RELEASE_SUMS := eco/release13_rtl.sha256
RTL_RELEASE_PATCHES := changes/core_reset_crossing.patch changes/clock_gates.patch eco/error_halt/rtl.patch eco/confidence_threshold/rtl.patch
rtl_release_check = bash scripts/rtl_release_check.sh $(1) $(2) $(RTL_RELEASE_SUMS) $(RTL_RELEASE_PATCHES)

.PHONY: rtl-release-check rtl-release-check-fault
rtl-release-check:
	@$(call rtl_release_check,rtl,$(RTL_RELEASE_OUT))

# A copy of rtl/ with one line of a file that neither patch touches changed must fail on that file
RTL_RELEASE_FAULT_FILE := rtl/corr/corr_divider.sv
RTL_RELEASE_FAULT := $(RTL_RELEASE_OUT)/fault

rtl-release-check-fault:
	@echo "rtl-release-check-fault: a copy of rtl/ with one line of $(RTL_RELEASE_FAULT_FILE) changed"
	@rm -rf $(RTL_RELEASE_FAULT) && mkdir -p $(RTL_RELEASE_FAULT)/damaged
	@cp -R rtl $(RTL_RELEASE_FAULT)/damaged/
	@sed '1s/$$/ (changed)/' $(RTL_RELEASE_FAULT_FILE) > $(RTL_RELEASE_FAULT)/damaged/$(RTL_RELEASE_FAULT_FILE)
	@test "$$(diff $(RTL_RELEASE_FAULT_FILE) $(RTL_RELEASE_FAULT)/damaged/$(RTL_RELEASE_FAULT_FILE) | grep -c '^>')" -eq 1 \
	    || { echo "rtl-release-check-fault: FAIL, the line was not changed"; exit 1; }
	@$(call rtl_release_check,$(RTL_RELEASE_FAULT)/damaged/rtl,$(RTL_RELEASE_FAULT)/check) \
	    > $(RTL_RELEASE_FAULT)/run.log 2>&1; status=$$?; cat $(RTL_RELEASE_FAULT)/run.log; \
	    if [ $$status -ne 0 ] && grep -q "^rtl-release: FAIL $(RTL_RELEASE_FAULT_FILE) " $(RTL_RELEASE_FAULT)/run.log \
	        && [ "$$(grep -c '^rtl-release: FAIL rtl/' $(RTL_RELEASE_FAULT)/run.log)" -eq 1 ]; then \
	        echo "rtl-release-check-fault: PASS, the check failed on $(RTL_RELEASE_FAULT_FILE) alone"; \
	    else \
	        echo "rtl-release-check-fault: FAIL, the changed copy was not caught by name (exit $$status)"; exit 1; \
	    fi

# Ring protocol models (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/ring model
