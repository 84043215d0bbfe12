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
    logic        restore;
    logic [63:0] shifted;
    logic [63:0] subtracted;
    logic [63:0] added;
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

    // Divide without restoring: a negative remainder from the last step adds the divisor back
    // in this step instead of being restored at once, so the sum's sign only sets bit 0. The
    // remainder is never corrected, because only the quotient bits are read. Every divide
    // starts with a clear top bit, so its first step subtracts.
    assign restore = divide & accumulator[63];
    assign shifted = {accumulator[62:0], 1'b0};

    // Add both ways and pick by the registered sign, to keep the select off the carry path.
    // The divisor's negation is the inverted term with its carry in bit 0, which the shift
    // leaves free.
    assign subtracted = shifted + term;
    assign added = {accumulator[62:0], 1'b1} + ~term;
    assign sum = restore ? added : subtracted;

    // Set the quotient bit when the remainder is not negative
    assign step_value = {sum[63:1], divide ? !sum[63] : sum[0]};

    always_ff @(posedge gated_clk) begin
        if (load) begin
            accumulator <= load_value;
        end else begin
            accumulator <= step_value;
        end
    end

endmodule
