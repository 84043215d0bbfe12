// Shared squarer and window energies
module corr_energy (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,

    input  logic [2:0][11:0]  x_head,
    input  logic [11:0]       y_head,

    input  logic              square_valid,
    input  logic              square_from_x,
    input  logic [1:0]        square_row,
    input  logic              square_first,
    input  logic              square_first_row,
    input  logic [4:0]        square_index,

    output logic [27:0]       energy_x,
    output logic [28:0]       energy_total,
    output logic [15:0][27:0] energy_lag
);

    logic signed [11:0] operand;
    logic signed [23:0] product;
    logic [22:0]        square;
    logic [1:0]         valid;
    logic [1:0]         from_x;
    logic [1:0]         first;
    logic [1:0]         first_row;
    logic [1:0][4:0]    index;

    logic               update_lag;
    logic               subtract;
    logic [27:0]        base;
    logic [27:0]        prefix;
    logic [27:0]        head_next;
    logic               lag_clk;

    // Pick the sample
    always_ff @(posedge clk) begin
        if (square_from_x) begin
            case (square_row)
                2'd0: operand <= x_head[0];
                2'd1: operand <= x_head[1];
                default: operand <= x_head[2];
            endcase
        end else begin
            operand <= y_head;
        end
    end

    // Square
    assign product = operand * operand;

    always_ff @(posedge clk) begin
        square <= product[22:0];
    end

    // Carry the schedule two stages on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid <= 2'b00;
        end else begin
            valid <= {valid[0], square_valid};
        end
    end

    always_ff @(posedge clk) begin
        from_x <= {from_x[0], square_from_x};
        first <= {first[0], square_first};
        first_row <= {first_row[0], square_first_row};
        index <= {index[0], square_index};
    end

    // Sum the pixel's window energy
    logic x_clk;
    logic total_clk;

    clock_gate u_x_gate (
        .clk(clk),
        .enable(valid[1] && from_x[1]),
        .test_enable(scan_en),
        .gated_clk(x_clk)
    );

    always_ff @(posedge x_clk) begin
        energy_x <= (first[1] ? 28'd0 : energy_x) + 28'(square);
    end

    // Running sum over the offset's three rows; it ends as the total energy
    clock_gate u_total_gate (
        .clk(clk),
        .enable(valid[1] && !from_x[1]),
        .test_enable(scan_en),
        .gated_clk(total_clk)
    );

    always_ff @(posedge total_clk) begin
        energy_total <= (first[1] ? 29'd0 : energy_total) + 29'(square);
    end

    // Ey(k) is S(23+k) - S(7+k), so each cycle one lag takes the running sum off or adds it
    assign update_lag = valid[1] && !from_x[1];
    assign subtract = !index[1][4];
    assign base = (first_row[1] && subtract) ? 28'd0 : energy_lag[0];
    assign prefix = (first_row[1] && (index[1] == 5'd0)) ? 28'd0 : energy_total[27:0];
    assign head_next = subtract ? base - prefix : base + prefix;

    clock_gate u_lag_gate (
        .clk(clk),
        .enable(update_lag),
        .test_enable(scan_en),
        .gated_clk(lag_clk)
    );

    always_ff @(posedge lag_clk) begin
        for (int lag = 0; lag < 15; lag++) begin
            energy_lag[lag] <= energy_lag[lag + 1];
        end
        energy_lag[15] <= head_next;
    end

endmodule
