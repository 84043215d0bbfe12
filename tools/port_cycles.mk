# Port cycle regression in the simulator: the patched bench copy with tb/port_cycles_monitor.sv
# bound into it, in the two runs that the top's sign-off configuration lists as an extra bench

PC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PC_BUILD := $(PC_ROOT)/build/port_cycles
PC_SRC := $(PC_ROOT)/build/bench/src
PC_POPPY ?= poppy
PC_PYTHON ?= python3
PC_SEED ?= 1
PC_THREADS ?= 4
PC_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PC_KIT_MODELS := $(PC_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                 $(PC_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                 $(PC_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(PC_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
PC_BENCH := $(PC_SRC)/tb/beat_source.sv $(PC_SRC)/tb/ctrl_master.sv $(PC_SRC)/tb/pixel_sink.sv \
            $(PC_SRC)/tb/swe_mapper_properties.sv $(PC_SRC)/tb/swe_mapper_tb.sv \
            $(PC_ROOT)/tb/port_cycles_monitor.sv
# name:plusargs of each run as in signoff/swe_mapper.toml, with % for a space
PC_RUNS := corner_cases:+test=corner_cases ready_random:+test=ready_random%+seed=1
PC_FAULT := $(PC_BUILD)/fault

.PHONY: port-cycles port-cycles-record port-cycles-fault

# File list: the RTL of design.json, each file found in FAULT_DIR taken from there instead,
# then the kit's models, the bench and the monitor
# $(call pc_files,LIST,FAULT_DIR)
pc_files = mkdir -p $(dir $(1)) && $(PC_PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); fault = sys.argv[2]; \
    files = [os.path.join(fault, os.path.basename(name)) \
             if fault and os.path.exists(os.path.join(fault, os.path.basename(name))) else name \
             for name in design["files"]]; \
    print("\n".join(files + sys.argv[4:] + ["+incdir+" + sys.argv[3]]))' \
    $(PC_ROOT)/design.json "$(2)" $(PC_ROOT)/tb $(PC_KIT_MODELS) $(PC_BENCH) > $(1)

# One run: $(call pc_run,LIST,LOG,PLUSARGS with % for a space,EXTRA)
pc_run = cd $(PC_ROOT) && $(PC_POPPY) sim -nospecify --threads $(PC_THREADS) --build-threads $(PC_THREADS) \
    -f $(1) --top swe_mapper_tb --seed $(PC_SEED) $$(echo $(3) | tr '%' ' ') +cases=$(PC_SRC)/tests/cases/ \
    +period_ns=7.5 $(4) > $(2) 2>&1

# Both runs on the RTL: each passes on exit 0 with BENCH PASS as its last verdict
port-cycles: $(PC_SRC)/.patched
	@$(call pc_files,$(PC_BUILD)/rtl/files.f,)
	@for run in $(PC_RUNS); do name=$${run%%:*}; args=$${run#*:}; \
	    log=$(PC_BUILD)/rtl/$$name.log; \
	    $(call pc_run,$(PC_BUILD)/rtl/files.f,$$log,$$args,); status=$$?; \
	    grep -h "core cycles\|^BENCH\|port cycles" $$log; \
	    test $$status -eq 0 && test "$$(grep -h "^BENCH" $$log | tail -1)" = "BENCH PASS" \
	        || { echo "port-cycles: FAIL in $$name, see $$log"; exit 1; }; \
	done; echo "port-cycles: PASS, both runs keep the recorded port cycles"

# New recording from the RTL as it stands, written to tb/port_cycles_golden.svh
port-cycles-record: $(PC_SRC)/.patched
	@$(call pc_files,$(PC_BUILD)/record/files.f,)
	@for run in $(PC_RUNS); do name=$${run%%:*}; args=$${run#*:}; \
	    log=$(PC_BUILD)/record/$$name.log; \
	    $(call pc_run,$(PC_BUILD)/record/files.f,$$log,$$args,+port_cycles_record); status=$$?; \
	    test $$status -eq 0 && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log \
	        || { echo "port-cycles-record: FAIL, $$name does not pass, see $$log"; exit 1; }; \
	done
	@$(PC_PYTHON) $(PC_ROOT)/scripts/port_cycles_golden.py --out $(PC_ROOT)/tb/port_cycles_golden.svh \
	    $(foreach run,$(PC_RUNS),$(PC_BUILD)/record/$(firstword $(subst :, ,$(run))).log)

# Two copies with a change that only moves cycles, each of which the bench's own checks pass:
# row 1 of the x energy waits for row 2's words, and the peak search starts again from the same
# snapshot while the normalizer is busy. Each must fail its run on the port cycles alone.
port-cycles-fault: $(PC_SRC)/.patched
	@echo "port-cycles-fault: copy of corr_accumulate_control.sv whose x energy row 1 waits for row 2"
	@mkdir -p $(PC_FAULT)/energy/rtl $(PC_FAULT)/search/rtl
	@sed -e "s/(energy_count\[5:4\] == 2'd1) ? x_ready\[1\]/(energy_count[5:4] == 2'd0) ? x_ready[1]/" \
	    $(PC_ROOT)/rtl/corr/corr_accumulate_control.sv > $(PC_FAULT)/energy/rtl/corr_accumulate_control.sv
	@test "$$(diff $(PC_ROOT)/rtl/corr/corr_accumulate_control.sv $(PC_FAULT)/energy/rtl/corr_accumulate_control.sv | grep -c '^[<>]')" -eq 2 \
	    || { echo "port-cycles-fault: FAIL, the row select of the x energy was not found"; exit 1; }
	@echo "port-cycles-fault: copy of corr_peak_search.sv that scans again while the normalizer is busy"
	@sed -e "/^                WINDOW_WAIT: begin$$/,/^                end$$/s/^                    end$$/                    end else begin\n                        state <= IDLE;\n                    end/" \
	    $(PC_ROOT)/rtl/corr/corr_peak_search.sv > $(PC_FAULT)/search/rtl/corr_peak_search.sv
	@test "$$(diff $(PC_ROOT)/rtl/corr/corr_peak_search.sv $(PC_FAULT)/search/rtl/corr_peak_search.sv | grep -c '^[<>]')" -eq 2 \
	    || { echo "port-cycles-fault: FAIL, the wait for the normalizer was not found"; exit 1; }
	@for fault in energy:corner_cases:+test=corner_cases search:ready_random:+test=ready_random%+seed=1; do \
	    dir=$${fault%%:*}; rest=$${fault#*:}; name=$${rest%%:*}; args=$${rest#*:}; \
	    $(call pc_files,$(PC_FAULT)/$$dir/files.f,$(PC_FAULT)/$$dir/rtl); \
	    log=$(PC_FAULT)/$$dir/$$name.log; \
	    $(call pc_run,$(PC_FAULT)/$$dir/files.f,$$log,$$args,); status=$$?; \
	    grep -h "core cycles\|^BENCH\|port cycles" $$log | head -5; \
	    if test $$status -eq 0 || test "$$(grep -h "^BENCH" $$log | tail -1)" = "BENCH PASS"; then \
	        echo "port-cycles-fault: FAIL, $$name passed on the $$dir copy"; exit 1; fi; \
	    test "$$(grep -c "^BENCH FAIL: port cycles differ" $$log)" -eq 1 \
	        && test "$$(grep -c "^BENCH FAIL" $$log)" -eq 1 && grep -q "^BENCH PASS" $$log \
	        || { echo "port-cycles-fault: FAIL, $$name failed on the $$dir copy for another reason, see $$log"; exit 1; }; \
	    echo "port-cycles-fault: $$name failed on the port cycles alone with the $$dir copy"; \
	done; echo "port-cycles-fault: PASS, both copies fail their run"
