# swe_correlator functional mode

# Clock
create_clock -name clk -period 7.5 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation, 5% on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode pins
# Scan and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# test_mode 0 puts the reset synchronizer back in the reset path.
set_case_analysis 0 [get_ports test_mode]

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Job, read and result interfaces
# Each port is registered at its pin, and in the farthest placement the pin is under 0.7 mm of
# repeated wire from its port-column register at the top. The top takes 4.0 ns of the period.
set data_inputs [get_ports {job_valid job_line job_slot_above job_slot_centre job_slot_below job_energy_min
                            rd_req_ready rd_data_valid rd_data res_ready}]
set data_outputs [get_ports {job_ready rd_req_valid rd_req_bank rd_req_addr res_valid res_data}]
set_input_delay {*}$outside -max 4.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 4.0 $data_outputs
set_output_delay {*}$outside -min 0.0 $data_outputs

# Scan chain ends
# They carry nothing in this mode and get the data ports' budget, so that no endpoint is left open.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer here. Its assertion must arrive
# within one core period of the pin, whatever the tree latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer times the release, so the raw reset has no removal check to meet.
set_false_path -hold -from [get_ports rst_n]
