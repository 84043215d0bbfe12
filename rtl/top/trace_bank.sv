// Trace store bank
module trace_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [63:0] din,
    output logic [63:0] dout
);

    logic        read_issued;
    logic        read_clk;
    logic [63:0] sram_dout;

    // Tie off byte masks, the BIST port and the delay setting
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK(clk),
        .A_MEN(men),
        .A_WEN(wen),
        .A_REN(ren),
        .A_ADDR(addr),
        .A_DIN(din),
        .A_DLY(1'b1),
        .A_DOUT(sram_dout),
        .A_BM({64{1'b1}}),
        .A_BIST_CLK(1'b0),
        .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0),
        .A_BIST_WEN(1'b0),
        .A_BIST_REN(1'b0),
        .A_BIST_ADDR(8'd0),
        .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    // Remember a read for the next edge
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_issued <= 1'b0;
        end else begin
            read_issued <= men & ren;
        end
    end

    // Clock the read-data register only after a read
    clock_gate u_read_gate (
        .clk(clk),
        .enable(read_issued),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    // Capture read data
    always_ff @(posedge read_clk) begin
        dout <= sram_dout;
    end

endmodule
