// One lag lane
module corr_mac_lane #(
    parameter int LANE = 0,
    parameter int LAG_LANES = 8,
    localparam int PASSES = 16 / LAG_LANES,
    localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
    input  logic                      clk,
    input  logic                      head_clk,
    input  logic                      tail_clk,

    input  logic [31:0][11:0]         y_window,
    input  logic [PASS_BITS-1:0]      pass,
    input  logic signed [11:0]        x_operand,
    input  logic                      clear,
    input  logic                      rotate,

    output logic [PASSES-1:0][28:0]   sums
);

    logic [PASSES-1:0][11:0] taps;
    logic signed [11:0]      y_operand;
    logic signed [23:0]      product;
    logic signed [28:0]      total;
    logic signed [28:0]      head;

    // Pick this lane's sample for the pass; the window turns one sample a cycle
    genvar index;
    generate
        for (index = 0; index < PASSES; index++) begin : g_tap
            assign taps[index] = y_window[(LANE + 32 * PASSES - (16 - LAG_LANES) * index) % 32];
        end
    endgenerate

    always_ff @(posedge clk) begin
        y_operand <= taps[pass];
    end

    // Register the product before the adder
    always_ff @(posedge clk) begin
        product <= x_operand * y_operand;
    end

    assign total = (clear ? 29'sd0 : head) + 29'(product);

    // Head accumulates, the others wait for their pass
    generate
        if (PASSES == 1) begin : g_single
            always_ff @(posedge head_clk) begin
                head <= total;
            end

            assign sums[0] = head;
        end else begin : g_rotating
            logic [PASSES-1:1][28:0] tail;

            always_ff @(posedge head_clk) begin
                head <= rotate ? $signed(tail[1]) : total;
            end

            always_ff @(posedge tail_clk) begin
                for (int slot = 1; slot < PASSES - 1; slot++) begin
                    tail[slot] <= tail[slot + 1];
                end
                tail[PASSES - 1] <= total;
            end

            assign sums = {tail, head};
        end
    endgenerate

endmodule
