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

# Job and read data interfaces
# Every port is registered at its pin, and the top's end of each is a register in the port column
# on the partition's side, under 0.75 mm of repeated wire in the farthest placement. The top
# takes 4.0 ns of the period. job_valid reaches logic ahead of its register here and uses up to
# 2.3 ns of the 3.25 ns left.
set job_read_inputs [get_ports {job_valid job_line job_slot_above job_slot_centre job_slot_below job_energy_min
                                 rd_data_valid rd_data}]
set_input_delay {*}$outside -max 4.0 $job_read_inputs
set_input_delay {*}$outside -min 0.0 $job_read_inputs
set_output_delay {*}$outside -max 4.0 [get_ports job_ready]
set_output_delay {*}$outside -min 0.0 [get_ports job_ready]

# Read request and result interfaces
# The request skid buffers sit beside the arbiters in the centre, and the result FIFOs in the
# regression, up to 2.0 mm from the pins, and each takes the beat through its input logic, so
# the top takes 5.0 ns on the requests and results. The returning ready signals come from
# registers there and take 4.0 ns; they reach logic ahead of a register here and use up to 2.2 ns.
set request_result_outputs [get_ports {rd_req_valid rd_req_bank rd_req_addr res_valid res_data}]
set_input_delay {*}$outside -max 4.0 [get_ports {rd_req_ready res_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {rd_req_ready res_ready}]
set_output_delay {*}$outside -max 5.0 $request_result_outputs
set_output_delay {*}$outside -min 0.0 $request_result_outputs

# Scan chain ends
# They carry nothing in this mode but keep their arcs. They run straight to the top's scan ports
# on the west edge, up to 4.9 mm of repeated wire with the top's own 1.0 ns outside the block, so
# the top takes 5.0 ns.
set_input_delay {*}$outside -max 5.0 [get_ports scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$outside -max 5.0 [get_ports scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out]

# Reset
# rst_n is asynchronous and reaches only the reset synchronizer here. Its assertion must arrive
# within one core period of the pin, whatever the tree latency.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer times the release, so the raw reset has no removal check to meet.
set_false_path -hold -from [get_ports rst_n]
