// Regression weighted sums
module regression_sums (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               store_write,
    input  logic [2:0]         index,
    input  logic [7:0]         beat_weight,
    input  logic signed [11:0] beat_delay,
    input  logic               gate,
    input  logic               accumulate,
    input  logic               to_magnitude,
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

    logic [7:0]         store_weight [0:4];
    logic signed [11:0] store_delay [0:4];
    logic [7:0]         offset_mask;

    logic               prediction_valid;
    logic signed [13:0] slope_twice;
    logic signed [17:0] predicted [0:7];
    logic [7:0]         mask_next;

    logic [7:0]         weight;
    logic signed [11:0] delay;
    logic signed [3:0]  offset;
    logic [7:0]         weight_used;
    logic signed [19:0] product;

    logic               stage_valid;
    logic signed [19:0] stage_product;
    logic signed [11:0] stage_delay;
    logic signed [3:0]  stage_offset;
    logic signed [31:0] stage_square;

    // Store beats -4 to +1 until the slope is predicted
    always_ff @(posedge clk) begin
        if (store_write) begin
            store_weight[index] <= beat_weight;
            store_delay[index] <= beat_delay;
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

    // Pick the beat: stored for -4 to +1, live for +2 to +4
    always_comb begin
        if (index < 3'd5) begin
            weight = store_weight[index];
            delay = store_delay[index];
        end else begin
            weight = beat_weight;
            delay = beat_delay;
        end
        offset = offset_of(index);
        weight_used = offset_mask[index] ? weight : 8'd0;
        product = 20'($signed({1'b0, weight_used})) * 20'(delay);
    end

    // Add the weight sums and pass the product on
    always_ff @(posedge clk) begin
        if (gate) begin
            sum_s0 <= '0;
            sum_s1 <= '0;
            sum_s2 <= '0;
            weighted_count <= '0;
        end else if (accumulate) begin
            sum_s0 <= sum_s0 + 11'(weight_used);
            sum_s1 <= sum_s1 + 13'($signed({1'b0, weight_used})) * 13'(offset);
            sum_s2 <= sum_s2 + 14'(weight_used) * 14'(square_of(index));
            weighted_count <= weighted_count + 4'(weight_used != 8'd0);
        end else if (to_magnitude) begin
            sum_s1 <= sum_s1[12] ? -sum_s1 : sum_s1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= accumulate;
        end
    end

    always_ff @(posedge clk) begin
        if (accumulate) begin
            stage_product <= product;
            stage_delay <= delay;
            stage_offset <= offset;
        end
    end

    // Add the delay sums one cycle later; w8 * t^2 is below 2^30
    assign stage_square = 32'(stage_product) * 32'(stage_delay);

    always_ff @(posedge clk) begin
        if (gate) begin
            sum_t0 <= '0;
            sum_t1 <= '0;
            sum_t2 <= '0;
        end else if (stage_valid) begin
            sum_t0 <= sum_t0 + 23'(stage_product);
            sum_t1 <= sum_t1 + 25'(stage_product) * 25'(stage_offset);
            sum_t2 <= sum_t2 + 33'(stage_square[29:0]);
        end else if (to_magnitude) begin
            sum_t0 <= sum_t0[22] ? -sum_t0 : sum_t0;
        end
    end

    // Keep the signs, since the fit multiplies magnitudes of S1 and T0
    always_ff @(posedge clk) begin
        if (to_magnitude) begin
            s1_negative <= sum_s1[12];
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
