// Regression divider
module regression_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        load,
    input  logic [63:0] load_value,
    input  logic        next_step,
    input  logic        next_divide,
    input  logic [63:0] next_term,
    output logic [63:0] accumulator
);

    logic        step;
    logic        divide;
    logic [63:0] term;
    logic        gated_clk;
    logic [63:0] shifted;
    logic [63:0] sum;
    logic [63:0] step_value;

    // Take the next step's control and term one cycle ahead, so that a step is one add
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 1'b0;
            divide <= 1'b0;
        end else begin
            step <= next_step;
            divide <= next_divide;
        end
    end

    always_ff @(posedge clk) begin
        term <= next_term;
    end

    // Gate the accumulator between passes
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(load | step),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // Shift and add
    assign shifted = {accumulator[62:0], 1'b0};
    assign sum = shifted + term;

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
