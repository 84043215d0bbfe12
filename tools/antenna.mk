# Stricter antenna check

ANTENNA_OUT := $(PROJECT_ROOT)/build/antenna
ANTENNA_GDS ?= $(PROJECT_ROOT)/build/swe_mapper/final/swe_mapper.gds
ANTENNA_DEF ?= $(PROJECT_ROOT)/build/swe_mapper/final/swe_mapper.def
ANTENNA_TOP ?= swe_mapper
ANTENNA_BLOCK_DEFS ?= $(PROJECT_ROOT)/build/swe_correlator/final/swe_correlator.def
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 5400
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-antenna check-antenna-fault

# The kit's antenna deck made strict, over the merged GDS with the partitions and SRAMs
check-antenna:
	@echo "check-antenna: $(ANTENNA_GDS), top cell $(ANTENNA_TOP), nets from $(ANTENNA_DEF) $(ANTENNA_BLOCK_DEFS)"
	@$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_antenna.py --gds $(ANTENNA_GDS) --top $(ANTENNA_TOP) \
	    --def $(ANTENNA_DEF) $(addprefix --block-def ,$(ANTENNA_BLOCK_DEFS)) --out $(ANTENNA_OUT) \
	    --threads $(ANTENNA_THREADS) --timeout $(ANTENNA_TIMEOUT)

# The check must fail on 1000 um of Metal3 that reaches its driver only through Metal4 and its
# gate inside a block, list the 250 um one as standing, and pass the one joined on Metal3
ANTENNA_FAULT := $(ANTENNA_OUT)/fault

check-antenna-fault:
	@mkdir -p $(ANTENNA_FAULT)
	@rm -f $(ANTENNA_FAULT)/antenna_fault_antenna.rpt
	@echo "check-antenna-fault: three inverter pairs on long Metal3 tracks, two joined to the driver through Metal4, one into a block"
	@$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/scripts/check_antenna.py --fault --out $(ANTENNA_FAULT) \
	    --threads 1 --timeout 600 > $(ANTENNA_FAULT)/check.log 2>&1; \
	    status=$$?; grep -h "^check_antenna: \(fault\|the deck\|[0-9]* markers\|standing\|failing\)\|^PASS\|^FAIL antenna" \
	    $(ANTENNA_FAULT)/check.log; \
	    report=$(ANTENNA_FAULT)/antenna_fault_antenna.rpt; \
	    if [ $$status -eq 1 ] && grep -q "^FAIL Ant.b_Metal3 ratio .* net antenna_long pin u_block/receiver/A through u_block/data_in:" $$report \
	        && grep -q "^STAND Ant.b_Metal3 ratio .* net antenna_standing pin" $$report \
	        && ! grep -q "net antenna_joined" $$report && ! grep -q "^FAIL .* net antenna_standing" $$report; then \
	        grep -m1 "^FAIL Ant.b_Metal3 .* net antenna_long" $$report; \
	        echo "check-antenna-fault: the check failed on antenna_long, let antenna_standing stand and passed antenna_joined"; \
	    else \
	        echo "check-antenna-fault: the check did not find the fault as it should (exit $$status), see $(ANTENNA_FAULT)/check.log"; \
	        exit 1; \
	    fi
