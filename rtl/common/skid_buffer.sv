// Two-entry skid buffer
module skid_buffer #(
    parameter int WIDTH = 8,
    parameter bit GATE_TAIL = 1'b0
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

    logic [1:0]       count;
    logic [1:0]       count_next;
    logic [WIDTH-1:0] head_data;
    logic [WIDTH-1:0] tail_data;
    logic             push;
    logic             pop;
    logic             tail_load;

    assign push = in_valid & in_ready;
    assign pop = out_ready & (count != 2'd0);
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    assign out_valid = (count != 2'd0);
    assign out_data = head_data;

    // Count entries; ready is registered, so it only promises the entry that stays free
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            in_ready <= 1'b0;
        end else begin
            count <= count_next;
            in_ready <= (count_next != 2'd2);
        end
    end

    // Move data
    always_ff @(posedge clk) begin
        if (count == 2'd2) begin
            if (pop) begin
                head_data <= tail_data;
            end
        end else if ((count == 2'd0) || pop) begin
            head_data <= in_data;
        end
    end

    assign tail_load = (count == 2'd1) && push && !pop;

    // Gate the tail where the parent asks. The enable is the count alone and the load stays
    // behind the gate, because push and pop come from the pins.
    if (GATE_TAIL) begin : g_tail_gated
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable(count == 2'd1),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            if (tail_load) begin
                tail_data <= in_data;
            end
        end
    end else begin : g_tail
        always_ff @(posedge clk) begin
            if (tail_load) begin
                tail_data <= in_data;
            end
        end
    end

endmodule
