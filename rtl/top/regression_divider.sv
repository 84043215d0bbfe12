// Regression divider
module regression_divider (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load,
    input  logic [63:0] load_value,
    input  logic        step,
    input  logic        divide,
    input  logic [63:0] addend,
    input  logic [63:0] operand,
    input  logic        subtract,
    output logic [63:0] accumulator
);

    logic        gated_clk;
    logic [63:0] shifted;
    logic [63:0] signed_operand;
    logic [63:0] sum;
    logic [63:0] step_value;

    // Gate the accumulator between passes
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(load | step),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Shift, add and subtract
    assign shifted = {accumulator[62:0], 1'b0};
    assign signed_operand = subtract ? ~operand : operand;
    assign sum = shifted + addend + signed_operand + {63'd0, subtract};

    // Keep the shifted remainder when the divisor does not fit
    always_comb begin
        if (!divide) begin
            step_value = sum;
        end else if (sum[63]) begin
            step_value = shifted;
        end else begin
            step_value = {sum[63:1], 1'b1};
        end
    end

    always_ff @(posedge gated_clk) begin
        if (load) begin
            accumulator <= load_value;
        end else begin
            accumulator <= step_value;
        end
    end

endmodule
