# Four-state and read-latency checks in the simulator

FOURSTATE_BUILD := $(PROJECT_ROOT)/build/fourstate
FOURSTATE_POPPY := $(POPPY) sim -nospecify --threads 2 --build-threads 2
# The four-state bench is release 1.4's, from the patched bench copy
FOURSTATE_BENCH := $(BENCH_SRC)/tb/fourstate/fourstate_tb.sv
LATENCY_BENCH := tb/fourstate/read_latency_record.sv tb/fourstate/read_latency_probe.sv \
                 tb/fourstate/read_latency_tb.sv
NETLIST_TOP := $(PROJECT_ROOT)/build/swe_mapper/synth/swe_mapper.v
NETLIST_PARTITION := $(PROJECT_ROOT)/build/swe_correlator/synth/swe_correlator.v

.PHONY: four-state four-state-fault four-state-gates read-latency read-latency-fault

four-state four-state-fault four-state-gates: bench-sources

# File list: the RTL of design.json, each file found in FAULT_DIR taken from there instead,
# then the kit's models and the bench
# $(call checks_files,LIST,FAULT_DIR,BENCH)
checks_files = mkdir -p $(dir $(1)) && $(PYTHON) -c 'import json, os, sys; \
    design = json.load(open(sys.argv[1])); fault = sys.argv[2]; \
    files = [os.path.join(fault, os.path.basename(name)) \
             if fault and os.path.exists(os.path.join(fault, os.path.basename(name))) else name \
             for name in design["files"]]; \
    print("\n".join(files + sys.argv[3:]))' \
    $(PROJECT_ROOT)/design.json '$(2)' $(SIM_KIT_MODELS) $(3) > $(1)

# One run; passes on exit 0 with LABEL: PASS as the last LABEL line
# $(call checks_run,LIST,TOP,LOG,LABEL)
checks_run = cd $(PROJECT_ROOT) && $(FOURSTATE_POPPY) -f $(1) --top $(2) > $(3) 2>&1; status=$$?; \
    grep -h "^$(4):" $(3); \
    if test $$status -ne 0; then echo "$(4): FAIL, the simulator exited with $$status, see $(3)"; exit 1; fi; \
    test "$$(grep -h "^$(4):" $(3) | tail -1)" = "$(4): PASS" || { echo "$(4): FAIL, see $(3)"; exit 1; }

# Run the fault, expect FAIL lines matching PATTERN exactly COUNT times
# $(call checks_fault,LIST,TOP,LOG,LABEL,PATTERN,COUNT,TARGET)
checks_fault = cd $(PROJECT_ROOT) && $(FOURSTATE_POPPY) -f $(1) --top $(2) > $(3) 2>&1; status=$$?; \
    grep -h "^$(4):" $(3); \
    if test "$$(grep -h "^$(4):" $(3) | tail -1)" = "$(4): PASS"; then \
        echo "$(7): FAIL, the check passed on the faulty copy"; exit 1; fi; \
    if test "$$(grep -c "$(5)" $(3))" -ne $(6); then \
        echo "$(7): FAIL, expected $(6) lines matching '$(5)', see $(3)"; exit 1; fi; \
    echo "$(7): PASS, the check failed on the faulty copy (simulator exit $$status)"

# Control outputs after reset, on the RTL
four-state:
	@echo "four-state: RTL top, log in $(FOURSTATE_BUILD)/rtl/run.log"
	@$(call checks_files,$(FOURSTATE_BUILD)/rtl/files.f,,$(FOURSTATE_BENCH))
	@$(call checks_run,$(FOURSTATE_BUILD)/rtl/files.f,fourstate_tb,$(FOURSTATE_BUILD)/rtl/run.log,four-state)

# The same on the synthesized top and partition netlists
four-state-gates:
	@echo "four-state: synthesized top, log in $(FOURSTATE_BUILD)/gates/run.log"
	@for netlist in $(NETLIST_TOP) $(NETLIST_PARTITION); do \
	    test -f $$netlist || { echo "four-state: FAIL, $$netlist is missing"; exit 1; }; \
	done
	@mkdir -p $(FOURSTATE_BUILD)/gates
	@printf '%s\n' $(NETLIST_TOP) $(NETLIST_PARTITION) $(SIM_KIT_MODELS) $(FOURSTATE_BENCH) \
	    > $(FOURSTATE_BUILD)/gates/files.f
	@$(call checks_run,$(FOURSTATE_BUILD)/gates/files.f,fourstate_tb,$(FOURSTATE_BUILD)/gates/run.log,four-state)

# Remove the reset of out_valid in one copy and that of halt_on_error in another; the check must
# name the signal each time
FAULT_RESET_DIR := $(FOURSTATE_BUILD)/fault_reset
FAULT_HALT_DIR := $(FOURSTATE_BUILD)/fault_halt
four-state-fault:
	@echo "four-state-fault: copy of speed_regression.sv without the reset of out_valid"
	@mkdir -p $(FAULT_RESET_DIR)/rtl
	@sed '/^ *if (!rst_n) begin$$/{n;/^ *out_valid <= 1.b0;$$/d}' $(PROJECT_ROOT)/rtl/top/speed_regression.sv \
	    > $(FAULT_RESET_DIR)/rtl/speed_regression.sv
	@test "$$(diff $(PROJECT_ROOT)/rtl/top/speed_regression.sv $(FAULT_RESET_DIR)/rtl/speed_regression.sv | grep -c '^<')" -eq 1 \
	    || { echo "four-state-fault: FAIL, the reset line of out_valid was not found"; exit 1; }
	@$(call checks_files,$(FAULT_RESET_DIR)/files.f,$(FAULT_RESET_DIR)/rtl,$(FOURSTATE_BENCH))
	@$(call checks_fault,$(FAULT_RESET_DIR)/files.f,fourstate_tb,$(FAULT_RESET_DIR)/run.log,four-state,^four-state: FAIL out_valid ,1,four-state-fault)
	@echo "four-state-fault: copy of reg_file.sv without the reset of halt_on_error"
	@mkdir -p $(FAULT_HALT_DIR)/rtl
	@sed '/^ *halt_on_error <= 1.b0;$$/d' $(PROJECT_ROOT)/rtl/top/reg_file.sv > $(FAULT_HALT_DIR)/rtl/reg_file.sv
	@test "$$(diff $(PROJECT_ROOT)/rtl/top/reg_file.sv $(FAULT_HALT_DIR)/rtl/reg_file.sv | grep -c '^<')" -eq 1 \
	    || { echo "four-state-fault: FAIL, the reset line of halt_on_error was not found"; exit 1; }
	@$(call checks_files,$(FAULT_HALT_DIR)/files.f,$(FAULT_HALT_DIR)/rtl,$(FOURSTATE_BENCH))
	@$(call checks_fault,$(FAULT_HALT_DIR)/files.f,fourstate_tb,$(FAULT_HALT_DIR)/run.log,four-state,^four-state: FAIL u_regs.halt_on_error ,1,four-state-fault)

# Read request to lane sample registers without contention, every partition
read-latency:
	@echo "read-latency: RTL top, log in $(FOURSTATE_BUILD)/latency/run.log"
	@$(call checks_files,$(FOURSTATE_BUILD)/latency/files.f,,$(LATENCY_BENCH))
	@$(call checks_run,$(FOURSTATE_BUILD)/latency/files.f,read_latency_tb,$(FOURSTATE_BUILD)/latency/run.log,read-latency)

# Add one register to the return path in a copy, once in the partition's input register and once
# in the crossbar's port data register; every partition must fail both times. The crossbar copy
# also trips the crossbar's own assertions, so the simulator's exit status is not the verdict.
FAULT_PARTITION_DIR := $(FOURSTATE_BUILD)/fault_latency_partition
FAULT_CROSSBAR_DIR := $(FOURSTATE_BUILD)/fault_latency_crossbar
read-latency-fault:
	@echo "read-latency-fault: copy of corr_sample_store.sv with a second input register"
	@mkdir -p $(FAULT_PARTITION_DIR)/rtl
	@sed -e 's/^\( *\)logic\( *\)data_valid;$$/&\n\1logic\2data_valid_late;\n\1logic [63:0]       data_late;/' \
	     -e 's/^\( *\)data_valid\( <= 1.b0;\)$$/&\n\1data_valid_late\2/' \
	     -e 's/^\( *\)data_valid <= rd_data_valid;$$/\1data_valid_late <= rd_data_valid;\n\1data_valid <= data_valid_late;/' \
	     -e 's/^\( *\)data <= rd_data;$$/\1data_late <= rd_data;\n\1data <= data_late;/' \
	     $(PROJECT_ROOT)/rtl/corr/corr_sample_store.sv > $(FAULT_PARTITION_DIR)/rtl/corr_sample_store.sv
	@test "$$(grep -c 'data_valid_late\|data_late' $(FAULT_PARTITION_DIR)/rtl/corr_sample_store.sv)" -eq 7 \
	    || { echo "read-latency-fault: FAIL, the input register was not found"; exit 1; }
	@$(call checks_files,$(FAULT_PARTITION_DIR)/files.f,$(FAULT_PARTITION_DIR)/rtl,$(LATENCY_BENCH))
	@$(call checks_fault,$(FAULT_PARTITION_DIR)/files.f,read_latency_tb,$(FAULT_PARTITION_DIR)/run.log,read-latency,^read-latency: FAIL u_corr[0-3] takes 7 cycles,4,read-latency-fault)
	@echo "read-latency-fault: copy of window_crossbar.sv with a second port data register"
	@mkdir -p $(FAULT_CROSSBAR_DIR)/rtl
	@sed -e 's/^\( *\)logic \[2:0\]\[3:0\]\[63:0\] channel_data;$$/&\n\1logic [3:0]            selecting_late;\n\1logic [3:0][63:0]      joined_late;/' \
	     -e 's/^\( *\)rd_data_valid\( <= 4.b0000;\)$$/&\n\1selecting_late\2/' \
	     -e 's/^\( *\)rd_data_valid <= selecting;$$/\1selecting_late <= selecting;\n\1rd_data_valid <= selecting_late;/' \
	     -e 's/^\( *\)rd_data\[port\] <= \(channel_data.*\);$$/\1joined_late[port] <= \2;\n\1rd_data[port] <= joined_late[port];/' \
	     $(PROJECT_ROOT)/rtl/top/window_crossbar.sv > $(FAULT_CROSSBAR_DIR)/rtl/window_crossbar.sv
	@test "$$(grep -c 'selecting_late\|joined_late' $(FAULT_CROSSBAR_DIR)/rtl/window_crossbar.sv)" -eq 7 \
	    || { echo "read-latency-fault: FAIL, the port data register was not found"; exit 1; }
	@$(call checks_files,$(FAULT_CROSSBAR_DIR)/files.f,$(FAULT_CROSSBAR_DIR)/rtl,$(LATENCY_BENCH))
	@$(call checks_fault,$(FAULT_CROSSBAR_DIR)/files.f,read_latency_tb,$(FAULT_CROSSBAR_DIR)/run.log,read-latency,^read-latency: FAIL u_corr[0-3] takes 7 cycles,4,read-latency-fault)
