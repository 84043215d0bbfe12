// Synchronous FIFO with registered ready
module sync_fifo #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 8,
    parameter bit GATE_ENTRIES = 1'b1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    localparam int POINTER_BITS = $clog2(DEPTH);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    // Entries as one packed word, since each is written under its own gated clock
    logic [DEPTH-1:0][WIDTH-1:0] entries;
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [COUNT_BITS-1:0]   count;
    logic [COUNT_BITS-1:0]   count_next;
    logic                    push;
    logic                    pop;

    assign push = in_valid & in_ready;
    assign pop = out_ready & (count != '0);
    assign count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);

    assign out_valid = (count != '0);
    assign out_data = entries[read_pointer];

    // Count entries; ready is registered, so it only promises an entry that stays free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
            write_pointer <= '0;
            read_pointer <= '0;
            in_ready <= 1'b0;
        end else begin
            count <= count_next;
            in_ready <= (count_next != COUNT_BITS'(DEPTH));
            if (push) begin
                write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
            end
        end
    end

    // Store data. A gated entry opens while it is the next to write and ready is high, and
    // in_valid stays behind the gate, because it comes from the writer's logic.
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic selected;

        assign selected = (write_pointer == POINTER_BITS'(entry));

        if (GATE_ENTRIES) begin : g_gated
            logic gated_clk;

            clock_gate u_gate (
                .clk(clk),
                .enable(in_ready && selected),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                if (in_valid) begin
                    entries[entry] <= in_data;
                end
            end
        end else begin : g_plain
            always_ff @(posedge clk) begin
                if (push && selected) begin
                    entries[entry] <= in_data;
                end
            end
        end
    end

    // Check the handshake
    assert property (@(posedge clk) disable iff (!rst_n) push |-> (count != COUNT_BITS'(DEPTH)));

endmodule
