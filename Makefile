# mutare-swe build

SIGNOFF ?= signoff
CI_OUT := build/ci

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
	    "mapper-function=$(SIGNOFF) run signoff/swe_mapper.toml --only lock,design,bench,mutants --out $(CI_OUT)/swe_mapper" \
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

# Tool-specific rules
-include tools/flow.mk
-include tools/partition.mk
-include tools/top.mk
-include tools/sim.mk

# Ring protocol models (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/ring model
