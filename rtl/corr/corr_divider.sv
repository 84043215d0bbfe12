// Iterative divider
module corr_divider (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [20:0] dividend,
    input  logic [19:0] divisor,
    input  logic [3:0]  steps,
    output logic        busy,
    output logic        saturated,
    output logic [14:0] quotient
);

    logic [20:0] remainder;
    logic [19:0] denominator;
    logic [3:0]  count;
    logic        check;
    logic [20:0] partial;
    logic        fits;

    // The first cycle only checks that the quotient stays below 2^steps
    assign partial = check ? remainder : {remainder[19:0], 1'b0};
    assign fits = (partial >= {1'b0, denominator});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check <= 1'b0;
            count <= 4'd0;
            saturated <= 1'b0;
        end else if (start) begin
            check <= 1'b1;
            count <= steps;
            saturated <= 1'b0;
        end else if (check) begin
            check <= 1'b0;
            if (fits) begin
                saturated <= 1'b1;
                count <= 4'd0;
            end
        end else if (count != 4'd0) begin
            count <= count - 4'd1;
        end
    end

    assign busy = check || (count != 4'd0);

    always_ff @(posedge clk) begin
        if (start) begin
            remainder <= dividend;
            denominator <= divisor;
            quotient <= 15'd0;
        end else if (busy && !check) begin
            remainder <= fits ? partial - {1'b0, denominator} : partial;
            quotient <= {quotient[13:0], fits};
        end
    end

endmodule
