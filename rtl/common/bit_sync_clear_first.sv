// Two-flop synchronizer with a cleared first stage
module bit_sync_clear_first (
    input  logic clk,
    input  logic clear_n,
    input  logic data_in,
    output logic data_out
);

    logic stage1;
    logic stage2;

    // Clear the first stage alone, so that the clear reaches the clock domain through one more stage
    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
        end else begin
            stage1 <= data_in;
        end
    end

    always_ff @(posedge clk) begin
        stage2 <= stage1;
    end

    assign data_out = stage2;

endmodule
