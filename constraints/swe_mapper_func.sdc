# swe_mapper functional mode

# Clocks
create_clock -name core_clk -period 7.5 [get_ports core_clk]
create_clock -name ctrl_clk -period 20.0 [get_ports ctrl_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation, 5% each way on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan off for sign-off. The flow sets SWE_SCAN_FREE and leaves both ports free, so that
# its hold repair also sees the shift paths, which only this file describes during the flow.
if {![info exists ::env(SWE_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port loads and drivers
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {reg_ack reg_rdata[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

source /opt/signoff/sdc.tcl

# Displacement estimator, north edge
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 2.7 [get_ports {in_valid in_data[*] in_mark[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {in_valid in_data[*] in_mark[*]}]
set_output_delay {*}$core_edge -max 2.7 [get_ports in_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports in_ready]

# Scan converter, south edge
set_input_delay {*}$core_edge -max 3.0 [get_ports out_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports out_ready]
set_output_delay {*}$core_edge -max 3.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {out_valid out_data[*]}]

# Control port, west edge
set ctrl_edge [at_mean_arrival ctrl_clk]
set_input_delay {*}$ctrl_edge -max 10.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$ctrl_edge -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$ctrl_edge -max 10.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$ctrl_edge -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# Scan ports, west edge
# They carry nothing in this mode but are still timed, because the partitions' chain pins have
# arcs. Each chain's ports get 1.0 ns outside the block on the clock of its chain, which leaves
# the rest of the period for the 4.3 mm between the far partition's chain end and the west edge.
# The scan enables get the same on core_clk while the flow leaves them free.
set core_chains {0 1 2 3 4 5 6 7 8 9}
set ctrl_chains {10}
foreach chain $core_chains {
    set_input_delay {*}$core_edge -max 1.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$core_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$core_edge -max 1.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$core_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach chain $ctrl_chains {
    set_input_delay {*}$ctrl_edge -max 1.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$ctrl_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$ctrl_edge -max 1.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$ctrl_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}
if {[info exists ::env(SWE_SCAN_FREE)]} {
    set_input_delay {*}$core_edge -max 1.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en test_mode}]
}

# Clock domain crossings
# core_clk and ctrl_clk are asynchronous. Only the synchronized request and done levels and the
# words they qualify cross, so each direction is bounded to one core period, which keeps the held
# words settled before the synchronized level that qualifies them. Hold is not checked because
# the synchronizer resolves any overlap.
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_max_delay 7.5 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks core_clk]

# Asynchronous resets
# Both resets assert asynchronously and release through two-flop synchronizers, and each
# partition synchronizes the raw core reset itself. The wire from the pin to every reset pin is
# bounded to one core period so that assertion reaches the whole die within a cycle. Hold is not
# checked because release is synchronized.
set_max_delay 7.5 -ignore_clock_latency -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
