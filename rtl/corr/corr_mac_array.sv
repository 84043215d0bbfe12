// Lag lanes
module corr_mac_array #(
    parameter int LAG_LANES = 8,
    localparam int PASSES = 16 / LAG_LANES,
    localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic [2:0][11:0]      x_head,
    input  logic [31:0][11:0]     y_window,

    input  logic                  mac_valid,
    input  logic [PASS_BITS-1:0]  mac_pass,
    input  logic [1:0]            mac_row,
    input  logic                  mac_clear,
    input  logic                  mac_rotate,

    output logic [15:0][28:0]     lag_sums
);

    logic signed [11:0] x_operand;
    logic [1:0]         valid;
    logic [1:0]         clear;
    logic [1:0]         rotate;
    logic               head_clk;
    logic               tail_clk;

    // Broadcast sample of the pixel trace
    always_ff @(posedge clk) begin
        case (mac_row)
            2'd0: x_operand <= x_head[0];
            2'd1: x_operand <= x_head[1];
            default: x_operand <= x_head[2];
        endcase
    end

    // Carry the schedule to the accumulators, two stages on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 2'b00;
        end else begin
            valid <= {valid[0], mac_valid};
        end
    end

    always_ff @(posedge clk) begin
        clear <= {clear[0], mac_clear};
        rotate <= {rotate[0], mac_rotate};
    end

    // Gate the accumulators
    clock_gate u_head_gate (
        .clk(clk),
        .enable(valid[1]),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    clock_gate u_tail_gate (
        .clk(clk),
        .enable(valid[1] && rotate[1]),
        .test_enable(scan_en),
        .gated_clk(tail_clk)
    );

    // Lanes; lane i holds lag -8 + LAG_LANES * pass + i
    genvar lane;
    genvar pass;
    generate
        for (lane = 0; lane < LAG_LANES; lane++) begin : g_lane
            logic [PASSES-1:0][28:0] sums;

            corr_mac_lane #(
                .LANE(lane),
                .LAG_LANES(LAG_LANES)
            ) u_lane (
                .clk(clk),
                .head_clk(head_clk),
                .tail_clk(tail_clk),
                .y_window(y_window),
                .pass(mac_pass),
                .x_operand(x_operand),
                .clear(clear[1]),
                .rotate(rotate[1]),
                .sums(sums)
            );

            for (pass = 0; pass < PASSES; pass++) begin : g_pass
                assign lag_sums[LAG_LANES * pass + lane] = sums[pass];
            end
        end
    endgenerate

endmodule
