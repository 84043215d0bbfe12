// Window crossbar
module window_crossbar #(
    // Banks that face pin channels C, B and A (index 2 to 0), one bit per bank
    parameter logic [2:0][15:0] CHANNEL_BANKS = {16'h8C30, 16'h330C, 16'h40C3}
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [3:0]        rd_req_valid,
    output logic [3:0]        rd_req_ready,
    input  logic [3:0][3:0]   rd_req_bank,
    input  logic [3:0][7:0]   rd_req_addr,
    output logic [3:0]        rd_data_valid,
    output logic [3:0][63:0]  rd_data,
    output logic [15:0]       bank_rd_en,
    output logic [15:0][7:0]  bank_rd_addr,
    input  logic [15:0][63:0] bank_rd_data,
    output logic [1:0]        stall_count_inc
);

    logic [3:0]            head_valid;
    logic [3:0][3:0]       head_bank;
    logic [3:0][7:0]       head_addr;
    logic [15:0][3:0]      bank_request;
    logic [15:0][3:0]      bank_grant;
    logic [15:0][1:0]      bank_last_port;
    logic [3:0][1:0]       head_last_port;
    logic [3:0]            beaten;
    logic [3:0]            pop;
    logic [3:0]            lost;
    logic [1:0]            lost_count;
    logic [3:0]            issued;
    logic [3:0][3:0]       issued_bank;
    logic [3:0]            selecting;
    logic [2:0][3:0][63:0] channel_data;

    // Request buffers (edge 1)
    for (genvar port = 0; port < 4; port++) begin : g_port
        skid_buffer #(.WIDTH(12)) u_request (
            .clk(clk),
            .rst_n(rst_n),
            .in_valid(rd_req_valid[port]),
            .in_ready(rd_req_ready[port]),
            .in_data({rd_req_bank[port], rd_req_addr[port]}),
            .out_valid(head_valid[port]),
            .out_ready(pop[port]),
            .out_data({head_bank[port], head_addr[port]})
        );
    end

    // Route each head to its bank
    always_comb begin
        for (int bank = 0; bank < 16; bank++) begin
            for (int port = 0; port < 4; port++) begin
                bank_request[bank][port] = head_valid[port] & (head_bank[port] == 4'(bank));
            end
        end
    end

    // Arbitrate each bank into its SRAM address latch (edge 2)
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
        bank_arbiter u_arbiter (
            .clk(clk),
            .rst_n(rst_n),
            .request(bank_request[bank]),
            .request_addr(head_addr),
            .grant(bank_grant[bank]),
            .read_enable(bank_rd_en[bank]),
            .read_addr(bank_rd_addr[bank]),
            .last_port(bank_last_port[bank])
        );
    end

    // Pop each head that wins its bank, and leave each loser at its head
    // The port repeats its bank's round-robin decision from the heads and the bank's pointer, so the
    // pop does not wait for the grant to come back across the array.
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            head_last_port[port] = bank_last_port[head_bank[port]];
            beaten[port] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if (other != port) begin
                    beaten[port] = beaten[port]
                        | (head_valid[other]
                           & (head_bank[other] == head_bank[port])
                           & (2'(other - 1 - head_last_port[port]) < 2'(port - 1 - head_last_port[port])));
                end
            end
            pop[port] = head_valid[port] & ~beaten[port];
        end
        lost = head_valid & ~pop;
    end

    // Count the losers
    always_comb begin
        lost_count = 2'd0;
        for (int port = 0; port < 4; port++) begin
            lost_count = lost_count + 2'(lost[port]);
        end
    end

    // Carry the grant along the SRAM access (edges 2 and 3)
    // Register the stall count too, so that the east port column's losers need not cross the array
    // into the register file's adder in the same cycle. The count lags the stall by one cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued <= 4'b0000;
            selecting <= 4'b0000;
            stall_count_inc <= 2'd0;
        end else begin
            issued <= pop;
            selecting <= issued;
            stall_count_inc <= lost_count;
        end
    end

    always_ff @(posedge clk) begin
        issued_bank <= head_bank;
    end

    // Select in each channel from its own one-hot select registers (edge 3)
    for (genvar channel = 0; channel < 3; channel++) begin : g_channel
        read_select #(.BANKS(CHANNEL_BANKS[channel])) u_select (
            .clk(clk),
            .rst_n(rst_n),
            .port_issued(issued),
            .port_bank(issued_bank),
            .bank_data(bank_rd_data),
            .port_data(channel_data[channel])
        );
    end

    // Join the channels in the port data registers (edge 4)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data_valid <= 4'b0000;
        end else begin
            rd_data_valid <= selecting;
        end
    end

    // An idle port's select is clear, so its register takes zero and then holds it. Open each
    // port's gate while it selects, in the cycle after, and from reset until the first edge,
    // so that the register takes exactly the values of a free-running one.
    logic settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settled <= 1'b0;
        end else begin
            settled <= 1'b1;
        end
    end

    for (genvar port = 0; port < 4; port++) begin : g_data
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable(selecting[port] || rd_data_valid[port] || !settled),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            rd_data[port] <= channel_data[0][port] | channel_data[1][port] | channel_data[2][port];
        end
    end

    // Checks

    logic [3:0]            accept;
    logic [3:0]            granted;
    logic [3:0]            contended;
    logic [3:0][2:0]       accepted_count;
    logic [3:0][2:0]       popped_count;
    logic [3:0][7:0][11:0] request_log;
    logic [3:0][3:0]       selected_bank;
    logic [3:0][63:0]      expected_data;

    assign accept = rd_req_valid & rd_req_ready;

    // Collect the grants of all banks
    always_comb begin
        granted = 4'b0000;
        for (int bank = 0; bank < 16; bank++) begin
            granted = granted | bank_grant[bank];
        end
    end

    // Flag heads that share their bank with another head
    always_comb begin
        for (int port = 0; port < 4; port++) begin
            contended[port] = 1'b0;
            for (int other = 0; other < 4; other++) begin
                if ((other != port) && head_valid[other] && (head_bank[other] == head_bank[port])) begin
                    contended[port] = 1'b1;
                end
            end
        end
    end

    // Log every accepted request and count requests in and out of the buffers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_count <= '0;
            popped_count <= '0;
        end else begin
            for (int port = 0; port < 4; port++) begin
                accepted_count[port] <= accepted_count[port] + 3'(accept[port]);
                popped_count[port] <= popped_count[port] + 3'(pop[port]);
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            if (accept[port]) begin
                request_log[port][accepted_count[port]] <= {rd_req_bank[port], rd_req_addr[port]};
            end
        end
    end

    // Follow each read to the word that its bank held at edge 3
    always_ff @(posedge clk) begin
        for (int port = 0; port < 4; port++) begin
            selected_bank[port] <= issued_bank[port];
            expected_data[port] <= bank_rd_data[selected_bank[port]];
        end
    end

    // Every bank sits in exactly one channel
    channel_masks: assert property (@(posedge clk)
        ((CHANNEL_BANKS[0] | CHANNEL_BANKS[1] | CHANNEL_BANKS[2]) == 16'hFFFF)
        && ((CHANNEL_BANKS[0] & CHANNEL_BANKS[1]) == 16'h0000)
        && ((CHANNEL_BANKS[0] & CHANNEL_BANKS[2]) == 16'h0000)
        && ((CHANNEL_BANKS[1] & CHANNEL_BANKS[2]) == 16'h0000));

    // The pops repeat the banks' grants exactly
    pop_is_grant: assert property (@(posedge clk) disable iff (!rst_n) pop == granted);

    for (genvar port = 0; port < 4; port++) begin : g_check
        // Nothing is lost or duplicated in the buffer
        buffer_count: assert property (@(posedge clk) disable iff (!rst_n)
            (3'(accepted_count[port] - popped_count[port]) <= 3'd2)
            && (head_valid[port] == (accepted_count[port] != popped_count[port])));

        // Requests leave the buffer in request order
        buffer_order: assert property (@(posedge clk) disable iff (!rst_n)
            !pop[port] || (request_log[port][popped_count[port]] == {head_bank[port], head_addr[port]}));

        // The winner's address reaches its bank
        bank_address: assert property (@(posedge clk) disable iff (!rst_n)
            !pop[port] || (bank_rd_en[head_bank[port]] && (bank_rd_addr[head_bank[port]] == head_addr[port])));

        // Every granted read returns once, three cycles after its grant
        fixed_return: assert property (@(posedge clk) disable iff (!rst_n)
            rd_data_valid[port] == $past(pop[port], 3));

        // The word comes from the granted bank, and an idle port reads zero
        return_data: assert property (@(posedge clk) disable iff (!rst_n)
            rd_data[port] == (rd_data_valid[port] ? expected_data[port] : 64'd0));

        // Without contention a word returns four cycles after it enters the buffer
        free_latency: assert property (@(posedge clk) disable iff (!rst_n)
            !($past(accept[port] && (!head_valid[port] || pop[port]), 4) && !$past(contended[port], 3))
            || rd_data_valid[port]);

        // Round robin lets a head lose at most three times in a row
        fair_grant: assert property (@(posedge clk) disable iff (!rst_n)
            !(lost[port] && $past(lost[port]) && $past(lost[port], 2) && $past(lost[port], 3)));
    end

endmodule
