# swe_mapper scan shift mode

# Clocks
# The tester drives both clock ports at 25 MHz. Each port keeps a clock of its own name, so the
# chains of each domain are timed against their own tree.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ctrl_clk -period 40.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift every chain, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port loads and drivers
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# Scan ports, west edge
# The tester drives scan_in and strobes scan_out with a quarter of the 40 ns period each way for
# its own pin and probe delays. That leaves 20 ns for the wire between the west edge and the far
# end of a chain, which is at most 4.9 mm.
set core_edge [at_mean_arrival core_clk]
set ctrl_edge [at_mean_arrival ctrl_clk]
set core_chains {0 1 2 3 4 5 6 7 8 9}
set ctrl_chains {10}
foreach chain $core_chains {
    set_input_delay {*}$core_edge -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach chain $ctrl_chains {
    set_input_delay {*}$ctrl_edge -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$ctrl_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$ctrl_edge -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$ctrl_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Functional ports
# They carry no test data, but their registers' data pins are still checked. The tester holds
# them with the scan ports' budget on the clock of each interface.
set_input_delay {*}$core_edge -max 10.0 [get_ports {in_valid in_data[*] in_mark[*] out_ready}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {in_valid in_data[*] in_mark[*] out_ready}]
set_output_delay {*}$core_edge -max 10.0 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {in_ready out_valid out_data[*]}]
set_input_delay {*}$ctrl_edge -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$ctrl_edge -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$ctrl_edge -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$ctrl_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Clock domain crossings
# No chain crosses between the domains, so the only paths between them are the functional
# crossings, which capture nothing while scan_en is 1. They keep the functional bound of one
# core period, and hold is not checked because the synchronizers resolve any overlap.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Asynchronous resets
# test_mode bypasses the synchronizers, so the reset ports reach the flip-flops directly. The
# wire keeps its functional bound of one core period, and hold is not checked because the tester
# changes the resets only while the clocks are stopped.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
