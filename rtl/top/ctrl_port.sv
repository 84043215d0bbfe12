// Control port
module ctrl_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_rst_n,
    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,
    output logic        acc_req,
    output logic        acc_write,
    output logic [15:0] acc_addr,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata
);

    logic request_seen;
    logic done_synced;
    logic start;
    logic busy;
    logic launch;
    logic acc_req_next;
    logic reg_ack_next;

    // Capture the request at the pin
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= reg_req;
        end
    end

    // Synchronize done. The control reset leaves it alone, so that after a control reset the port
    // still sees the core end a cut access. The core reset clears the first stage only, because
    // its assertion is asynchronous to clk and must pass a second stage before the port's logic.
    bit_sync_clear_first u_done_sync (
        .clk(clk),
        .clear_n(core_rst_n),
        .data_in(acc_done),
        .data_out(done_synced)
    );

    // Start only when idle and the core has ended the previous access
    assign start = request_seen & ~busy & ~done_synced;

    // Hold the access for the core; no reset, so a control reset never changes it under the core
    always_ff @(posedge clk) begin
        if (start) begin
            acc_write <= reg_write;
            acc_addr <= reg_addr;
            acc_wdata <= reg_wdata;
        end
    end

    // Request the access one edge after the held words load. A control reset that meets the
    // load's edge can leave the words torn, and it clears launch before the request rises.
    assign acc_req_next = launch | (acc_req & ~done_synced & ~reg_ack);
    assign reg_ack_next = (acc_req & done_synced) | (reg_ack & request_seen);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            launch <= 1'b0;
            acc_req <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            launch <= start;
            acc_req <= acc_req_next;
            reg_ack <= reg_ack_next;
            if (acc_req && done_synced) begin
                reg_rdata <= acc_rdata;
            end
        end
    end

    // Keep the port's phase in a register without reset. The control reset clears request_seen,
    // launch, acc_req and reg_ack together, and start must not open while request_seen is still
    // falling.
    always_ff @(posedge clk) begin
        busy <= start | acc_req_next | reg_ack_next;
    end

    // Phase 1: a request is taken only from idle, with the crossing clear, and passed on next
    property request_from_idle;
        @(posedge clk) disable iff (!rst_n)
        $rose(launch) |-> $past(request_seen && !reg_ack && !acc_req && !done_synced);
    endproperty
    assert property (request_from_idle);

    property request_after_load;
        @(posedge clk) disable iff (!rst_n)
        $rose(acc_req) |-> $past(launch);
    endproperty
    assert property (request_after_load);

    // Phase 2: the request stays until the core is done, then the acknowledge rises
    property request_until_done;
        @(posedge clk) disable iff (!rst_n)
        acc_req && !done_synced |=> acc_req;
    endproperty
    assert property (request_until_done);

    property ack_after_done;
        @(posedge clk) disable iff (!rst_n)
        $rose(reg_ack) |-> $past(acc_req && done_synced) && !acc_req;
    endproperty
    assert property (ack_after_done);

    // Phase 3 and 4: the acknowledge holds while the request does, and falls after it
    property ack_held;
        @(posedge clk) disable iff (!rst_n)
        reg_ack && request_seen |=> reg_ack;
    endproperty
    assert property (ack_held);

    property ack_falls;
        @(posedge clk) disable iff (!rst_n)
        reg_ack && !request_seen |=> !reg_ack;
    endproperty
    assert property (ack_falls);

    property one_phase;
        @(posedge clk) disable iff (!rst_n)
        !(acc_req && reg_ack);
    endproperty
    assert property (one_phase);

    // Held words change only when idle, and read data holds while acknowledged
    property access_held;
        @(posedge clk) disable iff (!rst_n)
        launch || acc_req || done_synced |=> $stable(acc_write) && $stable(acc_addr) && $stable(acc_wdata);
    endproperty
    assert property (access_held);

    property read_data_held;
        @(posedge clk) disable iff (!rst_n)
        reg_ack && $past(reg_ack) |-> $stable(reg_rdata);
    endproperty
    assert property (read_data_held);

    // The register without reset follows the port's phase
    property busy_follows;
        @(posedge clk) disable iff (!rst_n)
        busy == (launch || acc_req || reg_ack);
    endproperty
    assert property (busy_follows);

    // An acknowledge rises at most one edge after the core reset is sampled
    property ack_needs_core;
        @(posedge clk) disable iff (!rst_n)
        $rose(reg_ack) |-> $past(core_rst_n, 2);
    endproperty
    assert property (ack_needs_core);

endmodule
