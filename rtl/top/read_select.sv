// Read data select for one pin channel
module read_select #(
    parameter logic [15:0] BANKS = 16'hFFFF
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic [3:0]        port_issued,
    input  logic [3:0][3:0]   port_bank,
    input  logic [15:0][63:0] bank_data,
    output logic [3:0][63:0]  port_data
);

    logic [3:0][15:0] select;

    // Register a one-hot select for each port and each of the channel's banks (edge 3)
    // Each flop drives only the 64 AND gates of its own bank, so it can be placed beside that
    // bank's read-data register instead of decoding a bank number broadcast along the array.
    for (genvar port = 0; port < 4; port++) begin : g_port
        for (genvar bank = 0; bank < 16; bank++) begin : g_bank
            if (BANKS[bank]) begin : g_select
                logic selected;

                always_ff @(posedge clk or negedge rst_n) begin
                    if (!rst_n) begin
                        selected <= 1'b0;
                    end else begin
                        selected <= port_issued[port] & (port_bank[port] == 4'(bank));
                    end
                end

                assign select[port][bank] = selected;
            end else begin : g_none
                assign select[port][bank] = 1'b0;
            end
        end
    end

    // AND-OR the channel's banks into each port, so the port column only ORs the channels
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_data[port] = 64'd0;
            for (int bank = 0; bank < 16; bank++) begin
                port_data[port] = port_data[port] | ({64{select[port][bank]}} & bank_data[bank]);
            end
        end
    end

    // Select at most one bank per port
    for (genvar port = 0; port < 4; port++) begin : g_check
        select_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
            (select[port] & (select[port] - 16'd1)) == 16'h0000);
    end

endmodule
