// Two-entry skid buffer
module skid_buffer #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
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
        if ((count == 2'd1) && push && !pop) begin
            tail_data <= in_data;
        end
    end

endmodule
