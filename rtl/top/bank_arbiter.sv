// Round-robin bank arbiter
module bank_arbiter (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [3:0]      request,
    input  logic [3:0][7:0] request_addr,
    output logic [3:0]      grant,
    output logic            read_enable,
    output logic [7:0]      read_addr,
    output logic [1:0]      last_port
);

    logic [3:0] first;

    // Decode the port after the last winner
    always_comb begin
        case (last_port)
            2'd0: first = 4'b0010;
            2'd1: first = 4'b0100;
            2'd2: first = 4'b1000;
            default: first = 4'b0001;
        endcase
    end

    // Grant the first requester from there on, written as two levels of logic for the address path
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            grant[port] = request[port]
                & (first[port]
                   | (first[(port + 3) % 4] & ~request[(port + 3) % 4])
                   | (first[(port + 2) % 4] & ~request[(port + 2) % 4] & ~request[(port + 3) % 4])
                   | (first[(port + 1) % 4] & ~request[(port + 1) % 4] & ~request[(port + 2) % 4] & ~request[(port + 3) % 4]));
        end
    end

    // Any request reads the bank, so the enable does not wait for the grant
    assign read_enable = |request;

    // Select the winner's address
    always_comb begin
        read_addr = 8'd0;
        for (int port = 0; port < 4; port++) begin
            read_addr = read_addr | ({8{grant[port]}} & request_addr[port]);
        end
    end

    // Move the pointer to the winner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_port <= 2'd3;
        end else if (read_enable) begin
            last_port <= {grant[3] | grant[2], grant[3] | grant[1]};
        end
    end

    // Check the grant
    grant_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
        ((grant & (grant - 4'd1)) == 4'b0000)
        && ((grant & ~request) == 4'b0000)
        && (read_enable == (grant != 4'b0000)));

endmodule
