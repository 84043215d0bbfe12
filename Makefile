# mutare-swe build

SIGNOFF ?= signoff
CI_OUT := build/ci
ECO_NAME ?= confidence_threshold
ECO_CONFIG := signoff/swe_mapper_$(ECO_NAME).toml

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
	    "mapper-function=$(SIGNOFF) run signoff/swe_mapper.toml --only lock,design,bench,mutants,coverage --out $(CI_OUT)/swe_mapper" \
	    "control-checks=$(MAKE) --no-print-directory four-state four-state-fault read-latency read-latency-fault check-properties" \
	    "correlator-function=$(SIGNOFF) run signoff/swe_correlator.toml --only lock,design,bench --out $(CI_OUT)/swe_correlator" \
	    "partition-flow=$(MAKE) --no-print-directory ci-partition partition-views CORR_PLACED=" \
	    "top-flow=$(MAKE) --no-print-directory ci-top" \
	    "eco-function=$(MAKE) --no-print-directory eco-sources && $(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench --out $(CI_OUT)/swe_mapper_confidence_threshold" \
	    "halt-function=$(MAKE) --no-print-directory eco-sources ECO_NAME=error_halt && $(SIGNOFF) run signoff/swe_mapper_error_halt.toml --only lock,design,bench --out $(CI_OUT)/swe_mapper_error_halt"

# The top through placement, its early sign-off and the floorplan check of both levels
.PHONY: ci-top
ci-top:
	@$(MAKE) --no-print-directory top-place
	@$(SIGNOFF) run signoff/swe_mapper.toml --early build/swe_mapper/placed.def --out build/swe_mapper/early
	@$(MAKE) --no-print-directory check-floorplan
	@$(MAKE) --no-print-directory check-floorplan-fault

# Every level from a clean checkout to GDS, its whole sign-off, and the project's own checks,
# then release 1.2's ECO on the top, release 1.4's on that, and the same of each
# (SIGNOFF_ARGS=--record renews runs/signoff.csv from this run)
.PHONY: signoff
signoff:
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
	    "eco-layout=$(MAKE) --no-print-directory eco-layout ECO_FROM=" \
	    "eco-signoff=$(SIGNOFF) run $(ECO_CONFIG) --out build/eco/confidence_threshold/signoff $(SIGNOFF_ARGS)" \
	    "eco-equivalence=$(MAKE) --no-print-directory eco-equivalence eco-equivalence-fault" \
	    "eco-views=$(MAKE) --no-print-directory eco-views eco-check-views" \
	    "eco-scan-flush=$(MAKE) --no-print-directory eco-scan-flush" \
	    "eco-four-state=$(MAKE) --no-print-directory eco-four-state" \
	    "eco-read-latency=$(MAKE) --no-print-directory eco-read-latency" \
	    "eco-port-properties=$(MAKE) --no-print-directory eco-check-properties" \
	    "eco-topmetal2=$(MAKE) --no-print-directory eco-check-tm2" \
	    "eco-antenna=$(MAKE) --no-print-directory eco-check-antenna" \
	    "eco-clock-slew=$(MAKE) --no-print-directory eco-check-clock-slew" \
	    "eco-level-skew=$(MAKE) --no-print-directory eco-check-skew" \
	    "eco-flat-timing=$(MAKE) --no-print-directory eco-flat-timing" \
	    "halt-layout=$(MAKE) --no-print-directory eco-layout ECO_NAME=error_halt ECO_FROM=" \
	    "halt-patch-fault=$(MAKE) --no-print-directory eco-spare-patch-fault ECO_NAME=error_halt" \
	    "spare-table=$(MAKE) --no-print-directory spare-table LAYOUT_RUN=swe_mapper-signoff-6" \
	    "halt-signoff=$(MAKE) --no-print-directory eco-signoff ECO_NAME=error_halt" \
	    "halt-equivalence=$(MAKE) --no-print-directory eco-equivalence eco-equivalence-fault ECO_NAME=error_halt" \
	    "halt-views=$(MAKE) --no-print-directory eco-views eco-check-views ECO_NAME=error_halt" \
	    "halt-scan-flush=$(MAKE) --no-print-directory eco-scan-flush ECO_NAME=error_halt" \
	    "halt-four-state=$(MAKE) --no-print-directory eco-four-state ECO_NAME=error_halt" \
	    "halt-read-latency=$(MAKE) --no-print-directory eco-read-latency ECO_NAME=error_halt" \
	    "halt-port-properties=$(MAKE) --no-print-directory eco-check-properties ECO_NAME=error_halt" \
	    "halt-topmetal2=$(MAKE) --no-print-directory eco-check-tm2 ECO_NAME=error_halt" \
	    "halt-antenna=$(MAKE) --no-print-directory eco-check-antenna ECO_NAME=error_halt" \
	    "halt-clock-slew=$(MAKE) --no-print-directory eco-check-clock-slew ECO_NAME=error_halt" \
	    "halt-level-skew=$(MAKE) --no-print-directory eco-check-skew ECO_NAME=error_halt" \
	    "halt-flat-timing=$(MAKE) --no-print-directory eco-flat-timing ECO_NAME=error_halt" \
	    "halt-masks=$(MAKE) --no-print-directory mask-diff mask-diff-fault MASK_DIFF_OLD=build/eco/confidence_threshold/final/swe_mapper.gds MASK_DIFF_NEW=build/eco/error_halt/final/swe_mapper.gds MASK_DIFF_OUT=build/eco/error_halt/masks" \
	    "release13-same=$(MAKE) --no-print-directory release13-same release13-same-fault"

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
-include tools/eco.mk
-include tools/eco_error_halt.mk
-include tools/correlation.mk
-include tools/ndr_case.mk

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

# Release 1.3's ECO'd DEF, release 1.4's start, must come out of every rebuild unchanged
RELEASE13_DEF ?= build/eco/confidence_threshold/final/swe_mapper.def
RELEASE13_SUM := eco/error_halt/release13_def.sha256
RELEASE13_OUT ?= build/eco/error_halt/release13

# $(call release13_compare,DEF,FOLDER)
release13_compare = mkdir -p $(2) \
    && grep -E '^[0-9a-f]{64}$$' $(RELEASE13_SUM) > $(2)/expected.sha256 \
    && test -f $(1) && sha256sum $(1) | cut -d ' ' -f 1 > $(2)/actual.sha256 \
    && cmp $(2)/expected.sha256 $(2)/actual.sha256

.PHONY: release13-same
release13-same:
	@echo "release13-same: $(RELEASE13_DEF) against $(RELEASE13_SUM)"
	@test -f $(RELEASE13_DEF) || { echo "release13-same: FAIL, $(RELEASE13_DEF) is missing"; exit 1; }
	@$(call release13_compare,$(RELEASE13_DEF),$(RELEASE13_OUT)) \
	    && echo "release13-same: PASS, sha256 $$(cat $(RELEASE13_OUT)/actual.sha256)" \
	    || { echo "release13-same: FAIL, the DEF's sum is not release 1.3's"; exit 1; }

# A copy of the DEF with its first placed cell moved one site east must fail on its sum
.PHONY: release13-same-fault
release13-same-fault:
	@echo "release13-same-fault: a copy of $(RELEASE13_DEF) with one cell moved"
	@mkdir -p $(RELEASE13_OUT)/fault
	@awk '!done && match($$0, / \+ PLACED \( [0-9]+ /) { \
	        x = substr($$0, RSTART + 12, RLENGTH - 13); \
	        print "release13-same-fault: " $$2 " moved from x " x " to " (x + 480) > "/dev/stderr"; \
	        $$0 = substr($$0, 1, RSTART + 11) (x + 480) substr($$0, RSTART + RLENGTH - 1); done = 1 } \
	    { print } END { if (!done) exit 1 }' $(RELEASE13_DEF) > $(RELEASE13_OUT)/fault/swe_mapper.def \
	    || { echo "release13-same-fault: FAIL, no placed cell was found to move"; exit 1; }
	@$(call release13_compare,$(RELEASE13_OUT)/fault/swe_mapper.def,$(RELEASE13_OUT)/fault) \
	    > $(RELEASE13_OUT)/fault/run.log 2>&1; status=$$?; cat $(RELEASE13_OUT)/fault/run.log; \
	    if [ $$status -ne 0 ] && grep -q "differ" $(RELEASE13_OUT)/fault/run.log; then \
	        echo "release13-same-fault: PASS, the moved cell changed the sum"; \
	    else \
	        echo "release13-same-fault: FAIL, the damaged copy was not caught by its sum"; exit 1; \
	    fi

# Mask layers of two merged GDS files of the top, where a metal-only ECO may change only
# the layers of MASK_DIFF_ALLOWED
MASK_DIFF_OLD ?= build/eco/confidence_threshold/final/swe_mapper.gds
MASK_DIFF_NEW ?= build/eco/error_halt/final/swe_mapper.gds
MASK_DIFF_ALLOWED ?= Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
MASK_DIFF_OUT ?= build/masks
MASK_DIFF_THREADS ?= 4
MASK_DIFF_PYTHON = $(or $(PYTHON_EXE),python3)

.PHONY: mask-diff
mask-diff:
	@echo "mask-diff: $(MASK_DIFF_OLD) against $(MASK_DIFF_NEW)"
	@$(MASK_DIFF_PYTHON) scripts/gds_layer_diff.py --old $(MASK_DIFF_OLD) --new $(MASK_DIFF_NEW) \
	    --allowed $(MASK_DIFF_ALLOWED) --threads $(MASK_DIFF_THREADS) --report $(MASK_DIFF_OUT)/mask_diff.rpt

# A copy with one GatPoly shape added must fail by name, one with a Metal2 shape must pass,
# and unreadable inputs must be refused
.PHONY: mask-diff-fault
mask-diff-fault:
	@echo "mask-diff-fault: copies of $(MASK_DIFF_OLD) with one shape added"
	@$(MASK_DIFF_PYTHON) tests/faults/gds_base_layer_fault.py --gds $(MASK_DIFF_OLD) --out $(MASK_DIFF_OUT)/fault \
	    --check scripts/gds_layer_diff.py

# Ring protocol models (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/ring model
