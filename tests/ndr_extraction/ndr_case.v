// Clock chain for the wire rule case

module ndr_case (clk, rst_n, din, dout);
    input clk;
    input rst_n;
    input din;
    output dout;

    wire clk_root_net;
    wire clk_tap_net;
    wire stage_1, stage_2, stage_3, stage_4, stage_5, stage_6, stage_7;

    // Clock chain
    sg13g2_buf_16 clk_root (.A(clk), .X(clk_root_net));
    sg13g2_buf_16 clk_tap (.A(clk_root_net), .X(clk_tap_net));

    // Shift register
    sg13g2_dfrbp_1 flop_0 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(din), .Q(stage_1), .Q_N());
    sg13g2_dfrbp_1 flop_1 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_1), .Q(stage_2), .Q_N());
    sg13g2_dfrbp_1 flop_2 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_2), .Q(stage_3), .Q_N());
    sg13g2_dfrbp_1 flop_3 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_3), .Q(stage_4), .Q_N());
    sg13g2_dfrbp_1 flop_4 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_4), .Q(stage_5), .Q_N());
    sg13g2_dfrbp_1 flop_5 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_5), .Q(stage_6), .Q_N());
    sg13g2_dfrbp_1 flop_6 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_6), .Q(stage_7), .Q_N());
    sg13g2_dfrbp_1 flop_7 (.CLK(clk_tap_net), .RESET_B(rst_n), .D(stage_7), .Q(dout), .Q_N());

endmodule
