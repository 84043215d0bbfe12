# Wire rule case constraints

create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty 0.25 [get_clocks clk]
set_input_delay 1.0 -clock clk [get_ports {rst_n din}]
set_output_delay 1.0 -clock clk [get_ports dout]
set_driving_cell -lib_cell sg13g2_buf_4 [get_ports {clk rst_n din}]
set_load 0.01 [get_ports dout]
