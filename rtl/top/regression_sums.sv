// Regression weighted sums
module regression_sums (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               store_write,
    input  logic [2:0]         store_position,
    input  logic [7:0]         beat_weight,
    input  logic signed [11:0] beat_delay,
    input  logic               gate,
    input  logic               accumulate,
    input  logic [2:0]         index,
    input  logic               s1_to_magnitude,
    input  logic               t0_to_magnitude,
    output logic [10:0]        sum_s0,
    output logic signed [12:0] sum_s1,
    output logic [13:0]        sum_s2,
    output logic signed [22:0] sum_t0,
    output logic signed [24:0] sum_t1,
    output logic [32:0]        sum_t2,
    output logic               s1_negative,
    output logic               t0_negative,
    output logic [3:0]         weighted_count
);

    // Store as packed words, since each position is written under its own gated clock
    typedef logic signed [11:0] delay_word;
    logic [7:0][7:0]    store_weight;
    delay_word [7:0]    store_delay;
    logic [7:0]         offset_mask;

    logic               prediction_valid;
    logic signed [13:0] slope_twice;
    logic signed [17:0] predicted [0:7];
    logic [7:0]         mask_next;

    logic               pick_valid;
    logic [7:0]         pick_weight;
    logic signed [11:0] pick_delay;
    logic [2:0]         pick_index;
    logic signed [3:0]  pick_offset;
    logic signed [19:0] product;

    logic               stage_valid;
    logic signed [19:0] stage_product;
    logic signed [11:0] stage_delay;
    logic [2:0]         stage_index;
    logic signed [31:0] square;

    logic               square_valid;
    logic [29:0]        stage_square;

    // Store the eight beats of the pixel, each behind its own gate
    for (genvar position = 0; position < 8; position++) begin : g_store
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable(store_write && (store_position == 3'(position))),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            store_weight[position] <= beat_weight;
            store_delay[position] <= beat_delay;
        end
    end

    // Predict twice the slope from offsets -1 and +1
    always_comb begin
        prediction_valid = 1'b1;
        if ((store_weight[3] != 8'd0) && (store_weight[4] != 8'd0)) begin
            slope_twice = 14'(store_delay[4]) - 14'(store_delay[3]);
        end else if (store_weight[4] != 8'd0) begin
            slope_twice = 14'(store_delay[4]) + 14'(store_delay[4]);
        end else if (store_weight[3] != 8'd0) begin
            slope_twice = -(14'(store_delay[3]) + 14'(store_delay[3]));
        end else begin
            slope_twice = 14'sd0;
            prediction_valid = 1'b0;
        end
    end

    // Drop offsets whose predicted delay leaves lags -7 to +6
    always_comb begin
        for (int i = 0; i < 8; i++) begin
            predicted[i] = 18'(slope_twice) * 18'(offset_of(3'(i)));
            mask_next[i] = prediction_valid && (predicted[i] >= -18'sd3584) && (predicted[i] <= 18'sd3072);
        end
    end

    always_ff @(posedge clk) begin
        if (gate) begin
            offset_mask <= mask_next;
        end
    end

    // Pick the stored beat, with its weight dropped where the mask says
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            stage_valid <= 1'b0;
            square_valid <= 1'b0;
        end else begin
            pick_valid <= accumulate;
            stage_valid <= pick_valid;
            square_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate) begin
            pick_weight <= offset_mask[index] ? store_weight[index] : 8'd0;
            pick_delay <= store_delay[index];
            pick_index <= index;
        end
    end

    // Add the weight sums and form w8 * t
    assign pick_offset = offset_of(pick_index);
    assign product = 20'($signed({1'b0, pick_weight})) * 20'(pick_delay);

    always_ff @(posedge clk) begin
        if (gate) begin
            sum_s0 <= '0;
            sum_s1 <= '0;
            sum_s2 <= '0;
            weighted_count <= '0;
        end else if (pick_valid) begin
            sum_s0 <= sum_s0 + 11'(pick_weight);
            sum_s1 <= sum_s1 + 13'($signed({1'b0, pick_weight})) * 13'(pick_offset);
            sum_s2 <= sum_s2 + 14'(pick_weight) * 14'(square_of(pick_index));
            weighted_count <= weighted_count + 4'(pick_weight != 8'd0);
        end else if (s1_to_magnitude) begin
            sum_s1 <= sum_s1[12] ? -sum_s1 : sum_s1;
        end
    end

    always_ff @(posedge clk) begin
        if (pick_valid) begin
            stage_product <= product;
            stage_delay <= pick_delay;
            stage_index <= pick_index;
        end
    end

    // Add the delay sums and form w8 * t^2, which is below 2^30
    assign square = 32'(stage_product) * 32'(stage_delay);

    always_ff @(posedge clk) begin
        if (gate) begin
            sum_t0 <= '0;
            sum_t1 <= '0;
        end else if (stage_valid) begin
            sum_t0 <= sum_t0 + 23'(stage_product);
            sum_t1 <= sum_t1 + 25'(stage_product) * 25'(offset_of(stage_index));
        end else if (t0_to_magnitude) begin
            sum_t0 <= sum_t0[22] ? -sum_t0 : sum_t0;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_valid) begin
            stage_square <= square[29:0];
        end
    end

    // Add w8 * t^2 one cycle later
    always_ff @(posedge clk) begin
        if (gate) begin
            sum_t2 <= '0;
        end else if (square_valid) begin
            sum_t2 <= sum_t2 + 33'(stage_square);
        end
    end

    // Keep the signs, since the fit multiplies magnitudes of S1 and T0
    always_ff @(posedge clk) begin
        if (s1_to_magnitude) begin
            s1_negative <= sum_s1[12];
        end
        if (t0_to_magnitude) begin
            t0_negative <= sum_t0[22];
        end
    end

    function automatic logic signed [3:0] offset_of(input logic [2:0] position);
        if (position < 3'd4) begin
            offset_of = 4'(position) - 4'sd4;
        end else begin
            offset_of = 4'(position) - 4'sd3;
        end
    endfunction

    function automatic logic [4:0] square_of(input logic [2:0] position);
        logic signed [3:0] value;
        value = offset_of(position);
        square_of = 5'(value * value);
    endfunction

endmodule
