# Scan shift flush of the netlists

SCAN_BUILD := $(PROJECT_ROOT)/build/scan
SCAN_THREADS ?= 2
SCAN_SEED ?= 1
SCAN_CELL_MODELS := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_SRAM_MODELS := $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_BENCH := $(PROJECT_ROOT)/tb/scan/scan_chain_check.sv

# Netlists: the routed partition, and the routed top once it exists, else the placed one
SCAN_CORR_NETLIST ?= $(PROJECT_ROOT)/build/swe_correlator/final/swe_correlator.v
SCAN_TOP_NETLIST ?= $(firstword $(wildcard $(PROJECT_ROOT)/build/swe_mapper/final/swe_mapper.v) \
                                $(PROJECT_ROOT)/build/swe_mapper/placed.v)

# Stitcher's records, which the traced lengths must match
SCAN_CORR_STITCH_LOG ?= $(PROJECT_ROOT)/build/swe_correlator/flow/logs/ihp-sg13g2/swe_correlator/base/3_1_place_gp_skip_io.log
SCAN_TOP_STITCH_LOG ?= $(PROJECT_ROOT)/build/swe_mapper/flow/logs/ihp-sg13g2/swe_mapper/base/3_1_place_gp_skip_io.log

# $(call scan_trace,TOP,NETLIST,CHAINS,STITCH_LOG,OUT,PARTITION_ARGS)
scan_trace = test -f $(2) || { echo "scan flush: no netlist $(2)"; exit 1; }; \
    test -f $(4) || { echo "scan flush: no stitch record $(4)"; exit 1; }; \
    $(PYTHON) $(PROJECT_ROOT)/scripts/scan_chains.py --netlist $(2) --top $(1) --chains $(3) \
        --stitch-log $(4) --out $(5) $(6)

# $(call scan_sim,DIR,BENCH_TOP,FILES,CHAINS_FILE,LOG)
scan_sim = cd $(1) && $(POPPY) sim $(3) --top $(2) -nospecify --threads $(SCAN_THREADS) \
    --build-threads $(SCAN_THREADS) -f $(4) +seed=$(SCAN_SEED) > $(5) 2>&1

# $(call scan_verdict,LOG,CHAINS): passes on exit 0, every chain passed and the bench's PASS line
scan_verdict = status=$$?; grep -h "^scan flush: chain\|^SCAN FLUSH\|[Ee]rror\|ERROR" $(1); \
    test $$status -eq 0 && test "$$(grep -c "^scan flush: chain .* pass$$" $(1))" -eq $(2) \
        && test "$$(grep "^SCAN FLUSH" $(1) | tail -1)" = "SCAN FLUSH PASS"

.PHONY: scan-flush scan-flush-partition scan-flush-top scan-flush-fault

scan-flush: scan-flush-partition scan-flush-top

scan-flush-partition:
	@mkdir -p $(SCAN_BUILD)/swe_correlator
	@echo "scan flush: tracing the chains of $(SCAN_CORR_NETLIST)"
	@$(call scan_trace,swe_correlator,$(SCAN_CORR_NETLIST),2,$(SCAN_CORR_STITCH_LOG),$(SCAN_BUILD)/swe_correlator/chains.f)
	@echo "scan flush: shifting swe_correlator"
	@$(call scan_sim,$(SCAN_BUILD)/swe_correlator,scan_flush_partition_tb,$(SCAN_CELL_MODELS) $(SCAN_CORR_NETLIST) \
	    $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/scan_flush_partition_tb.sv,chains.f,flush.log); \
	    $(call scan_verdict,$(SCAN_BUILD)/swe_correlator/flush.log,2)

scan-flush-top: scan-flush-partition
	@mkdir -p $(SCAN_BUILD)/swe_mapper
	@echo "scan flush: tracing the chains of $(SCAN_TOP_NETLIST)"
	@$(call scan_trace,swe_mapper,$(SCAN_TOP_NETLIST),11,$(SCAN_TOP_STITCH_LOG),$(SCAN_BUILD)/swe_mapper/chains.f, \
	    --partition swe_correlator=$(SCAN_BUILD)/swe_correlator/chains.f $(SCAN_TOP_TRACE_EXTRA))
	@echo "scan flush: shifting swe_mapper"
	@$(call scan_sim,$(SCAN_BUILD)/swe_mapper,scan_flush_top_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) \
	    $(SCAN_CORR_NETLIST) $(SCAN_TOP_NETLIST) $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/scan_flush_top_tb.sv,chains.f,flush.log); \
	    $(call scan_verdict,$(SCAN_BUILD)/swe_mapper/flush.log,11)

# Damage one chain at each level and expect the trace and the flush to fail there alone. The
# flush takes its lengths from the intact netlists, because a trace of the damaged copy would
# agree with the damage.
SCAN_FAULT_CORR_CHAIN := 1
SCAN_FAULT_TOP_CHAIN := 9

scan-flush-fault: scan-flush-top
	@mkdir -p $(SCAN_BUILD)/fault
	@echo "scan flush fault: damaging a copy of the partition netlist"
	@$(PYTHON) $(PROJECT_ROOT)/scripts/scan_damage.py --netlist $(SCAN_CORR_NETLIST) --top swe_correlator \
	    --chain $(SCAN_FAULT_CORR_CHAIN) --out $(SCAN_BUILD)/fault/swe_correlator.v
	@($(call scan_trace,swe_correlator,$(SCAN_BUILD)/fault/swe_correlator.v,2,$(SCAN_CORR_STITCH_LOG), \
	    $(SCAN_BUILD)/fault/swe_correlator.f)) > $(SCAN_BUILD)/fault/partition_trace.log 2>&1; \
	    status=$$?; grep -h "MISMATCH\|no chain$$" $(SCAN_BUILD)/fault/partition_trace.log; \
	    test $$status -eq 1 && grep -q "chain $(SCAN_FAULT_CORR_CHAIN), .*MISMATCH" $(SCAN_BUILD)/fault/partition_trace.log \
	    || { echo "scan flush fault: the trace of the damaged partition passed"; exit 1; }
	@$(call scan_sim,$(SCAN_BUILD)/fault,scan_flush_partition_tb,$(SCAN_CELL_MODELS) $(SCAN_BUILD)/fault/swe_correlator.v \
	    $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/scan_flush_partition_tb.sv,$(SCAN_BUILD)/swe_correlator/chains.f,partition.log); \
	    $(call scan_verdict,$(SCAN_BUILD)/fault/partition.log,2) \
	    && { echo "scan flush fault: the damaged partition passed"; exit 1; }; \
	    grep -q "^scan flush: chain $(SCAN_FAULT_CORR_CHAIN), .*FAIL" $(SCAN_BUILD)/fault/partition.log \
	    && test "$$(grep -c "^scan flush: chain .* pass$$" $(SCAN_BUILD)/fault/partition.log)" -eq 1 \
	    || { echo "scan flush fault: the partition did not fail on chain $(SCAN_FAULT_CORR_CHAIN) alone"; exit 1; }
	@echo "scan flush fault: damaging a copy of the top netlist"
	@$(PYTHON) $(PROJECT_ROOT)/scripts/scan_damage.py --netlist $(SCAN_TOP_NETLIST) --top swe_mapper \
	    --chain $(SCAN_FAULT_TOP_CHAIN) --out $(SCAN_BUILD)/fault/swe_mapper.v
	@($(call scan_trace,swe_mapper,$(SCAN_BUILD)/fault/swe_mapper.v,11,$(SCAN_TOP_STITCH_LOG), \
	    $(SCAN_BUILD)/fault/swe_mapper.f,--partition swe_correlator=$(SCAN_BUILD)/swe_correlator/chains.f $(SCAN_TOP_TRACE_EXTRA))) \
	    > $(SCAN_BUILD)/fault/top_trace.log 2>&1; \
	    status=$$?; grep -h "MISMATCH\|no chain$$" $(SCAN_BUILD)/fault/top_trace.log; \
	    test $$status -eq 1 && grep -q "chain $(SCAN_FAULT_TOP_CHAIN), .*MISMATCH" $(SCAN_BUILD)/fault/top_trace.log \
	    || { echo "scan flush fault: the trace of the damaged top passed"; exit 1; }
	@$(call scan_sim,$(SCAN_BUILD)/fault,scan_flush_top_tb,$(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) \
	    $(SCAN_CORR_NETLIST) $(SCAN_BUILD)/fault/swe_mapper.v $(SCAN_BENCH) $(PROJECT_ROOT)/tb/scan/scan_flush_top_tb.sv, \
	    $(SCAN_BUILD)/swe_mapper/chains.f,top.log); \
	    $(call scan_verdict,$(SCAN_BUILD)/fault/top.log,11) \
	    && { echo "scan flush fault: the damaged top passed"; exit 1; }; \
	    grep -q "^scan flush: chain $(SCAN_FAULT_TOP_CHAIN), .*FAIL" $(SCAN_BUILD)/fault/top.log \
	    && test "$$(grep -c "^scan flush: chain .* pass$$" $(SCAN_BUILD)/fault/top.log)" -eq 10 \
	    || { echo "scan flush fault: the top did not fail on chain $(SCAN_FAULT_TOP_CHAIN) alone"; exit 1; }
	@echo "scan flush fault: the trace and the flush caught the damage at both levels"
