# mutare-swe build

.PHONY: all
all: help

.PHONY: help
help:
	@echo "Targets are listed in the README."

# Tool-specific rules
-include tools/flow.mk
-include tools/partition.mk
-include tools/top.mk
-include tools/sim.mk

# Ring protocol models (outside CI)
.PHONY: model
model:
	$(MAKE) -C model/ring model
