# Simulation of the top-level testbench

POPPY ?= poppy
SIM_BUILD := $(PROJECT_ROOT)/build/sim
SIM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_KIT_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
TEST ?= workload
SEED ?= 1

.PHONY: sim sim-all

# File list: the design's RTL, the kit's models, then the bench, as design.json lists them
$(SIM_BUILD)/files.f: $(PROJECT_ROOT)/design.json
	@mkdir -p $(SIM_BUILD)
	@$(PYTHON) -c 'import json,sys; d=json.load(open(sys.argv[1])); print("\n".join(d["files"] + sys.argv[2:] + d["bench"]["files"]))' \
	    $(PROJECT_ROOT)/design.json $(SIM_KIT_MODELS) > $@

# One run in the four-state simulator: make sim TEST=edges SEED=2
sim: $(SIM_BUILD)/files.f
	@echo "sim: +test=$(TEST) +seed=$(SEED)"
	@cd $(PROJECT_ROOT) && $(POPPY) sim -f $(SIM_BUILD)/files.f --top swe_mapper_tb --seed $(SEED) -nospecify \
	    +test=$(TEST) +seed=$(SEED) +period_ns=7.5 > $(SIM_BUILD)/$(TEST)_$(SEED).log 2>&1; \
	    status=$$?; grep -h "^FIGURE\|BENCH" $(SIM_BUILD)/$(TEST)_$(SEED).log; \
	    test $$status -eq 0 && ! grep -q "BENCH FAIL" $(SIM_BUILD)/$(TEST)_$(SEED).log \
	        && test "$$(grep -h "^BENCH" $(SIM_BUILD)/$(TEST)_$(SEED).log | tail -1)" = "BENCH PASS"

# Every run of design.json
sim-all: $(SIM_BUILD)/files.f
	@for run in registers abandon resets_min workload input_pause resets_mid_traffic ready_random \
	    edges error_after_complete two_maps corner_cases; do \
	    $(MAKE) --no-print-directory sim TEST=$$run || exit 1; \
	done
