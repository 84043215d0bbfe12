// Trace store
module trace_store (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic              wr_en,
    input  logic [3:0]        wr_bank,
    input  logic [7:0]        wr_addr,
    input  logic [63:0]       wr_data,
    input  logic [15:0]       bank_rd_en,
    input  logic [15:0][7:0]  bank_rd_addr,
    output logic [15:0][63:0] bank_rd_data
);

    logic [15:0]      bank_write;
    logic [15:0]      bank_men;
    logic [15:0][7:0] bank_addr;

    // Steer each bank's pins
    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            bank_write[bank] = wr_en & (wr_bank == 4'(bank));
            bank_men[bank] = bank_write[bank] | bank_rd_en[bank];
            // Select with the write, which settles early, so the late read address passes one mux input
            bank_addr[bank] = bank_write[bank] ? wr_addr : bank_rd_addr[bank];
        end
    end

    // Banks
    trace_bank u_bank0 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[0]), .wen(bank_write[0]), .ren(bank_rd_en[0]),
        .addr(bank_addr[0]), .din(wr_data), .dout(bank_rd_data[0])
    );

    trace_bank u_bank1 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[1]), .wen(bank_write[1]), .ren(bank_rd_en[1]),
        .addr(bank_addr[1]), .din(wr_data), .dout(bank_rd_data[1])
    );

    trace_bank u_bank2 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[2]), .wen(bank_write[2]), .ren(bank_rd_en[2]),
        .addr(bank_addr[2]), .din(wr_data), .dout(bank_rd_data[2])
    );

    trace_bank u_bank3 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[3]), .wen(bank_write[3]), .ren(bank_rd_en[3]),
        .addr(bank_addr[3]), .din(wr_data), .dout(bank_rd_data[3])
    );

    trace_bank u_bank4 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[4]), .wen(bank_write[4]), .ren(bank_rd_en[4]),
        .addr(bank_addr[4]), .din(wr_data), .dout(bank_rd_data[4])
    );

    trace_bank u_bank5 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[5]), .wen(bank_write[5]), .ren(bank_rd_en[5]),
        .addr(bank_addr[5]), .din(wr_data), .dout(bank_rd_data[5])
    );

    trace_bank u_bank6 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[6]), .wen(bank_write[6]), .ren(bank_rd_en[6]),
        .addr(bank_addr[6]), .din(wr_data), .dout(bank_rd_data[6])
    );

    trace_bank u_bank7 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[7]), .wen(bank_write[7]), .ren(bank_rd_en[7]),
        .addr(bank_addr[7]), .din(wr_data), .dout(bank_rd_data[7])
    );

    trace_bank u_bank8 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[8]), .wen(bank_write[8]), .ren(bank_rd_en[8]),
        .addr(bank_addr[8]), .din(wr_data), .dout(bank_rd_data[8])
    );

    trace_bank u_bank9 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[9]), .wen(bank_write[9]), .ren(bank_rd_en[9]),
        .addr(bank_addr[9]), .din(wr_data), .dout(bank_rd_data[9])
    );

    trace_bank u_bank10 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[10]), .wen(bank_write[10]), .ren(bank_rd_en[10]),
        .addr(bank_addr[10]), .din(wr_data), .dout(bank_rd_data[10])
    );

    trace_bank u_bank11 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[11]), .wen(bank_write[11]), .ren(bank_rd_en[11]),
        .addr(bank_addr[11]), .din(wr_data), .dout(bank_rd_data[11])
    );

    trace_bank u_bank12 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[12]), .wen(bank_write[12]), .ren(bank_rd_en[12]),
        .addr(bank_addr[12]), .din(wr_data), .dout(bank_rd_data[12])
    );

    trace_bank u_bank13 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[13]), .wen(bank_write[13]), .ren(bank_rd_en[13]),
        .addr(bank_addr[13]), .din(wr_data), .dout(bank_rd_data[13])
    );

    trace_bank u_bank14 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[14]), .wen(bank_write[14]), .ren(bank_rd_en[14]),
        .addr(bank_addr[14]), .din(wr_data), .dout(bank_rd_data[14])
    );

    trace_bank u_bank15 (
        .clk(clk), .rst_n(rst_n), .scan_en(scan_en),
        .men(bank_men[15]), .wen(bank_write[15]), .ren(bank_rd_en[15]),
        .addr(bank_addr[15]), .din(wr_data), .dout(bank_rd_data[15])
    );

    // Check that no bank sees a read and a write together
    for (genvar bank = 0; bank < 16; bank++) begin : g_check
        no_read_during_write: assert property (@(posedge clk) disable iff (!rst_n)
            !(bank_write[bank] && bank_rd_en[bank]))
            else $error("bank %0d: read and write in the same cycle", bank);
    end

endmodule
