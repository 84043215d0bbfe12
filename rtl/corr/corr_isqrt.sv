// Iterative square root
module corr_isqrt (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [19:0] value,
    output logic        busy,
    output logic [9:0]  root
);

    logic [19:0] operand;
    logic [11:0] remainder;
    logic [3:0]  count;
    logic [13:0] shifted;
    logic [13:0] trial;
    logic        fits;

    // One result bit per cycle, from two operand bits
    assign shifted = {remainder, operand[19:18]};
    assign trial = {2'b00, root, 2'b01};
    assign fits = (shifted >= trial);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 4'd0;
        end else if (start) begin
            count <= 4'd10;
        end else if (count != 4'd0) begin
            count <= count - 4'd1;
        end
    end

    assign busy = (count != 4'd0);

    always_ff @(posedge clk) begin
        if (start) begin
            operand <= value;
            remainder <= 12'd0;
            root <= 10'd0;
        end else if (busy) begin
            operand <= {operand[17:0], 2'b00};
            remainder <= fits ? 12'(shifted - trial) : shifted[11:0];
            root <= {root[8:0], fits};
        end
    end

endmodule
