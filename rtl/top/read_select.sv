// Read data select for one pin channel
module read_select #(
    parameter logic [15:0] BANKS = 16'hFFFF
) (
    input  logic [3:0]        port_valid,
    input  logic [3:0][3:0]   port_bank,
    input  logic [15:0][63:0] bank_data,
    output logic [3:0][63:0]  port_data
);

    logic select;

    // AND-OR the channel's banks into each port, so the port column only ORs the channels
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            port_data[port] = 64'd0;
            for (int bank = 0; bank < 16; bank++) begin
                select = BANKS[bank] & port_valid[port] & (port_bank[port] == 4'(bank));
                port_data[port] = port_data[port] | ({64{select}} & bank_data[bank]);
            end
        end
    end

endmodule
