// Normalization and peak interpolation
module corr_normalize (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    input  logic                  start,
    input  logic signed [3:0]     peak_lag,
    input  logic [2:0][21:0]      window_correlation,
    input  logic [2:0][19:0]      window_energy,
    input  logic [19:0]           reduced_x,
    input  logic                  first_offset,
    input  logic                  out_of_map,
    input  logic                  low_energy,
    input  logic                  end_lag,
    output logic                  idle,

    output logic                  beat_valid,
    output logic [31:0]           beat_data,
    input  logic                  beat_accept
);

    typedef enum logic [3:0] {
        IDLE,
        ROOT_X,
        DECIDE,
        ROOT_Y,
        PRODUCT,
        DIVIDE_START,
        DIVIDE,
        CURVE,
        CURVE_START,
        CURVE_DIVIDE,
        BEAT
    } state_t;

    state_t             state;
    logic [1:0]         step;
    logic [9:0]         root_x;
    logic [9:0]         root_y;
    logic [19:0]        root_product;
    logic [2:0][15:0]   rho;
    logic signed [16:0] numerator;
    logic signed [17:0] denominator;

    logic               root_start;
    logic [19:0]        root_value;
    logic               root_busy;
    logic [9:0]         root;

    logic               divide_start;
    logic [20:0]        dividend;
    logic [19:0]        divisor;
    logic [3:0]         divide_steps;
    logic               divide_busy;
    logic               saturated;
    logic [14:0]        quotient;

    logic signed [21:0] correlation;
    logic [20:0]        correlation_magnitude;
    logic [16:0]        numerator_magnitude;
    logic [15:0]        rho_magnitude;
    logic [15:0]        rho_next;
    logic [7:0]         delta_magnitude;
    logic signed [15:0] coarse_delay;
    logic signed [15:0] delta;
    logic [14:0]        weight;

    assign correlation = (step == 2'd0) ? $signed(window_correlation[0])
                       : (step == 2'd1) ? $signed(window_correlation[1]) : $signed(window_correlation[2]);
    assign correlation_magnitude = correlation[21] ? 21'(-correlation) : 21'(correlation);
    assign coarse_delay = {{4{peak_lag[3]}}, peak_lag, 8'd0};

    // Shared square root
    assign root_start = ((state == IDLE) && start && first_offset)
                     || ((state == DECIDE) && !out_of_map && !low_energy && !end_lag)
                     || ((state == DIVIDE_START) && (step != 2'd2));

    always_comb begin
        if (state == IDLE) begin
            root_value = reduced_x;
        end else if (state == DECIDE) begin
            root_value = window_energy[0];
        end else if (step == 2'd0) begin
            root_value = window_energy[1];
        end else begin
            root_value = window_energy[2];
        end
    end

    corr_isqrt u_isqrt (
        .clk(clk),
        .rst_n(rst_n),
        .start(root_start),
        .value(root_value),
        .busy(root_busy),
        .root(root)
    );

    // Shared divider; rho is guarded by R = 0 and delta by den >= 0
    assign divide_start = ((state == DIVIDE_START) && (root_product != 20'd0))
                       || ((state == CURVE_START) && (denominator < 0));
    assign numerator_magnitude = numerator[16] ? 17'(-numerator) : 17'(numerator);
    assign dividend = (state == CURVE_START) ? {4'd0, numerator_magnitude} : correlation_magnitude;
    assign divisor = (state == CURVE_START) ? 20'(-denominator) : root_product;
    assign divide_steps = (state == CURVE_START) ? 4'd7 : 4'd15;

    corr_divider u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .start(divide_start),
        .dividend(dividend),
        .divisor(divisor),
        .steps(divide_steps),
        .busy(divide_busy),
        .saturated(saturated),
        .quotient(quotient)
    );

    // Signed rho of the lag in the divider
    always_comb begin
        if (root_product == 20'd0) begin
            rho_magnitude = 16'd0;
        end else if (saturated) begin
            rho_magnitude = 16'd32767;
        end else begin
            rho_magnitude = {1'b0, quotient};
        end
        rho_next = correlation[21] ? 16'(-rho_magnitude) : rho_magnitude;
    end

    assign weight = rho[1][15] ? 15'd0 : rho[1][14:0];
    assign delta_magnitude = saturated ? 8'd128 : {1'b0, quotient[6:0]};
    assign delta = (numerator > 0) ? -$signed({8'd0, delta_magnitude}) : $signed({8'd0, delta_magnitude});

    // Sequence one offset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= first_offset ? ROOT_X : DECIDE;
                    end
                end
                ROOT_X: begin
                    if (!root_busy) begin
                        state <= DECIDE;
                    end
                end
                DECIDE: begin
                    step <= 2'd0;
                    state <= (out_of_map || low_energy || end_lag) ? BEAT : ROOT_Y;
                end
                ROOT_Y: begin
                    if (!root_busy) begin
                        state <= PRODUCT;
                    end
                end
                PRODUCT: begin
                    state <= DIVIDE_START;
                end
                DIVIDE_START: begin
                    state <= DIVIDE;
                end
                DIVIDE: begin
                    if (!divide_busy) begin
                        step <= step + 2'd1;
                        state <= (step == 2'd2) ? CURVE : ROOT_Y;
                    end
                end
                CURVE: begin
                    state <= CURVE_START;
                end
                CURVE_START: begin
                    state <= (denominator < 0) ? CURVE_DIVIDE : BEAT;
                end
                CURVE_DIVIDE: begin
                    if (!divide_busy) begin
                        state <= BEAT;
                    end
                end
                default: begin
                    if (beat_accept) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign idle = (state == IDLE);
    assign beat_valid = (state == BEAT);

    // Datapath registers
    always_ff @(posedge clk) begin
        if ((state == ROOT_X) && !root_busy) begin
            root_x <= root;
        end
        if ((state == ROOT_Y) && !root_busy) begin
            root_y <= root;
        end
        if (state == PRODUCT) begin
            root_product <= root_x * root_y;
        end
        if (state == CURVE) begin
            numerator <= 17'($signed(rho[0])) - 17'($signed(rho[2]));
            denominator <= 18'($signed(rho[0])) + 18'($signed(rho[2])) - 18'($signed({rho[1], 1'b0}));
        end
    end

    // Keep each quotient behind its own gate
    for (genvar index = 0; index < 3; index++) begin : g_rho
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable((state == DIVIDE) && !divide_busy && (step == 2'(index))),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            rho[index] <= rho_next;
        end
    end

    // Result beat, by the first rule that applies
    always_comb begin
        if (out_of_map) begin
            beat_data = 32'd0;
        end else if (low_energy) begin
            beat_data = {16'd0, coarse_delay};
        end else if (end_lag) begin
            beat_data = {1'b1, 15'd0, coarse_delay};
        end else if (denominator < 0) begin
            beat_data = {1'b0, weight, coarse_delay + delta};
        end else begin
            beat_data = {1'b0, weight, coarse_delay};
        end
    end

endmodule
