# swe_correlator scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Every flop takes its scan input, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]
# test_mode 1 bypasses the reset synchronizer, so rst_n reaches every flop directly.
set_case_analysis 1 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chain ends
# scan_in and scan_out join top-level scan ports on the west edge of the die without a register
# between. For the placement on the east end that is about 4.8 mm of wire each way, so the top
# takes 15 ns of the 40 ns shift period at either end.
set_input_delay {*}$outside -max 15.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Job, read and result interfaces
# The top shifts its own chains at the same time, so these ports keep their functional budgets.
set job_read_inputs [get_ports {job_valid job_line job_slot_above job_slot_centre job_slot_below job_energy_min
                                 rd_data_valid rd_data rd_req_ready res_ready}]
set request_result_outputs [get_ports {rd_req_valid rd_req_bank rd_req_addr res_valid res_data}]
set_input_delay {*}$outside -max 4.0 $job_read_inputs
set_input_delay {*}$outside -min 0.0 $job_read_inputs
set_output_delay {*}$outside -max 4.0 [get_ports job_ready]
set_output_delay {*}$outside -min 0.0 [get_ports job_ready]
set_output_delay {*}$outside -max 5.0 $request_result_outputs
set_output_delay {*}$outside -min 0.0 $request_result_outputs

# Reset
# With the synchronizer bypassed, rst_n is asynchronous to every flop. Its assertion must arrive
# within one core period of the pin, whatever the tree latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# Reset is held through shift and released with the clock stopped, so there is no removal check to meet.
set_false_path -hold -from [get_ports rst_n]
