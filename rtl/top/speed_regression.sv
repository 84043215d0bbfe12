// Speed regression
module speed_regression (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic [3:0]       res_valid,
    output logic [3:0]       res_ready,
    input  logic [3:0][31:0] res_data,
    input  logic             tag_valid,
    input  logic [1:0]       tag_corr,
    input  logic [5:0]       tag_line,
    input  logic             tag_row_first,
    input  logic             tag_map_first,
    input  logic             tag_discard,
    output logic             pixel_done,
    output logic             pixel_sent,
    output logic             end_lag,
    input  logic [15:0]      pitch_rate,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [31:0]      out_data
);

    typedef enum logic [4:0] {
        TAKE,
        GATE,
        SUM,
        DRAIN,
        DB_LOAD,
        DB_RUN,
        NB_LOAD,
        NB_RUN,
        VN_LOAD,
        VN_RUN,
        B_LOAD,
        B_RUN,
        X_LOAD,
        X_RUN,
        CONF_LOAD,
        CONF_RUN,
        CONF_STORE,
        SPEED_LOAD,
        SPEED_RUN,
        RESULT,
        SEND
    } state_t;

    state_t state;

    logic [3:0]        head_valid;
    logic [3:0][31:0]  head_data;
    logic [3:0]        head_pop;
    logic              beat_valid;
    logic [31:0]       beat;
    logic              beat_wanted;
    logic              take;

    logic [2:0]        index;
    logic [4:0]        count;
    logic              last_step;

    logic              accumulate;
    logic [10:0]       sum_s0;
    logic signed [12:0] sum_s1;
    logic [13:0]       sum_s2;
    logic signed [22:0] sum_t0;
    logic signed [24:0] sum_t1;
    logic [32:0]       sum_t2;
    logic              s1_negative;
    logic              t0_negative;
    logic [3:0]        weighted_count;

    logic [24:0]       db;
    logic [34:0]       nb_magnitude;
    logic [43:0]       vn;
    logic [20:0]       slope;
    logic [7:0]        confidence;
    logic              speed_saturated;

    logic              divider_load;
    logic [63:0]       divider_load_value;
    logic              divider_step;
    logic              divider_divide;
    logic [63:0]       addend;
    logic [63:0]       operand;
    logic              subtract;
    logic [63:0]       accumulator;
    logic [31:0]       s0_bits;
    logic [31:0]       s1_bits;
    logic [31:0]       t0_bits;
    logic [31:0]       slope_bits;
    logic              first_bit;
    logic              second_bit;
    logic [35:0]       nb_signed;

    // Buffer a whole pixel's results for each correlator, so that the correlators behind the
    // oldest pixel never stall on res_ready. Only the bits that the fit reads are kept.
    for (genvar i = 0; i < 4; i++) begin : g_result
        logic [20:0] kept;

        sync_fifo #(
            .WIDTH(21),
            .DEPTH(8)
        ) u_results (
            .clk(clk),
            .rst_n(rst_n),
            .in_valid(res_valid[i]),
            .in_ready(res_ready[i]),
            .in_data({res_data[i][31:23], res_data[i][11:0]}),
            .out_valid(head_valid[i]),
            .out_ready(head_pop[i]),
            .out_data(kept)
        );

        assign head_data[i] = {kept[20:12], 11'd0, kept[11:0]};
    end

    // Take beats only from the correlator of the oldest pixel. Skip the cycle of pixel_done, because the
    // head tag still shows the finished pixel until the dispatcher sees the pulse.
    assign beat_valid = tag_valid & head_valid[tag_corr];
    assign beat = head_data[tag_corr];
    assign beat_wanted = ((state == TAKE) && !pixel_done) || ((state == SUM) && (index >= 3'd5));
    assign take = beat_wanted & beat_valid;

    always_comb begin
        head_pop = 4'd0;
        head_pop[tag_corr] = take;
    end

    // Feed offsets -4 to +1 from the store, +2 to +4 as they arrive
    assign accumulate = (state == SUM) && ((index < 3'd5) || beat_valid);

    // Keep 12 delay bits; the correlator's delays stay within lags -8 to +8, and the fit's widths follow
    regression_sums u_sums (
        .clk(clk),
        .rst_n(rst_n),
        .store_write(take && (state == TAKE)),
        .index(index),
        .beat_weight(beat[30:23]),
        .beat_delay(beat[11:0]),
        .gate(state == GATE),
        .accumulate(accumulate),
        .to_magnitude(state == DB_LOAD),
        .sum_s0(sum_s0),
        .sum_s1(sum_s1),
        .sum_s2(sum_s2),
        .sum_t0(sum_t0),
        .sum_t1(sum_t1),
        .sum_t2(sum_t2),
        .s1_negative(s1_negative),
        .t0_negative(t0_negative),
        .weighted_count(weighted_count)
    );

    // Sequence the pixel
    assign last_step = (count == 5'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TAKE;
            index <= 3'd0;
        end else begin
            case (state)
                TAKE: begin
                    if (take) begin
                        index <= index + 3'd1;
                        if (index == 3'd4) begin
                            state <= GATE;
                        end
                    end
                end
                GATE: begin
                    index <= 3'd0;
                    state <= SUM;
                end
                SUM: begin
                    if (accumulate) begin
                        index <= index + 3'd1;
                        if (index == 3'd7) begin
                            state <= DRAIN;
                        end
                    end
                end
                DRAIN: begin
                    if (tag_discard) begin
                        state <= TAKE;
                    end else if (weighted_count < 4'd2) begin
                        state <= RESULT;
                    end else begin
                        state <= DB_LOAD;
                    end
                end
                DB_LOAD: state <= DB_RUN;
                DB_RUN: begin
                    if (last_step) begin
                        state <= NB_LOAD;
                    end
                end
                NB_LOAD: state <= NB_RUN;
                NB_RUN: begin
                    if (last_step) begin
                        state <= VN_LOAD;
                    end
                end
                VN_LOAD: state <= VN_RUN;
                VN_RUN: begin
                    if (last_step) begin
                        state <= B_LOAD;
                    end
                end
                B_LOAD: state <= B_RUN;
                B_RUN: begin
                    if (last_step) begin
                        state <= X_LOAD;
                    end
                end
                X_LOAD: begin
                    if (accumulator[20:0] == 21'd0) begin
                        state <= RESULT;
                    end else if (weighted_count == 4'd2) begin
                        state <= SPEED_LOAD;
                    end else begin
                        state <= X_RUN;
                    end
                end
                X_RUN: begin
                    if (last_step) begin
                        state <= CONF_LOAD;
                    end
                end
                CONF_LOAD: state <= CONF_RUN;
                CONF_RUN: begin
                    if (last_step) begin
                        state <= CONF_STORE;
                    end
                end
                CONF_STORE: state <= SPEED_LOAD;
                SPEED_LOAD: begin
                    if (slope <= 21'(pitch_rate)) begin
                        state <= RESULT;
                    end else begin
                        state <= SPEED_RUN;
                    end
                end
                SPEED_RUN: begin
                    if (last_step) begin
                        state <= RESULT;
                    end
                end
                RESULT: begin
                    if (tag_discard) begin
                        state <= TAKE;
                    end else begin
                        state <= SEND;
                    end
                end
                SEND: begin
                    if (out_ready) begin
                        state <= TAKE;
                    end
                end
                default: state <= TAKE;
            endcase
        end
    end

    // Count the steps of each pass
    always_ff @(posedge clk) begin
        case (state)
            DB_LOAD: count <= 5'd11;
            NB_LOAD: count <= 5'd11;
            VN_LOAD: count <= 5'd21;
            B_LOAD: count <= 5'd20;
            X_LOAD: count <= 5'd20;
            CONF_LOAD: count <= 5'd7;
            SPEED_LOAD: count <= 5'd15;
            DB_RUN, NB_RUN, VN_RUN, B_RUN, X_RUN, CONF_RUN, SPEED_RUN: count <= count - 5'd1;
            default: ;
        endcase
    end

    // Keep the fit results
    assign nb_signed = accumulator[35:0];

    always_ff @(posedge clk) begin
        if (state == NB_LOAD) begin
            db <= accumulator[24:0];
        end
        if (state == VN_LOAD) begin
            nb_magnitude <= nb_signed[35] ? 35'(-nb_signed) : nb_signed[34:0];
        end
        if (state == B_LOAD) begin
            vn <= accumulator[43:0];
        end
        if (state == X_LOAD) begin
            slope <= accumulator[20:0];
        end
    end

    always_ff @(posedge clk) begin
        case (state)
            GATE: confidence <= 8'd0;
            DRAIN: speed_saturated <= 1'b1;
            X_LOAD: speed_saturated <= (accumulator[20:0] == 21'd0);
            CONF_STORE: confidence <= accumulator[7:0];
            SPEED_LOAD: speed_saturated <= (slope <= 21'(pitch_rate));
            default: ;
        endcase
    end

    // Select the multiplier bits of each pass
    assign s0_bits = {21'd0, sum_s0};
    assign s1_bits = {19'd0, sum_s1};
    assign t0_bits = {9'd0, sum_t0};
    assign slope_bits = {11'd0, slope};

    always_comb begin
        case (state)
            X_RUN: begin
                first_bit = slope_bits[count];
                second_bit = slope_bits[count];
            end
            VN_RUN: begin
                first_bit = s0_bits[count];
                second_bit = t0_bits[count];
            end
            default: begin
                first_bit = s0_bits[count];
                second_bit = s1_bits[count];
            end
        endcase
    end

    // Drive the divider from the state. Multiplies run MSB first over the multiplier bits, two products
    // at once (Db, Nb, Vn, 255 * B * |Nb|); each divide puts its numerator in the accumulator with the
    // divisor aligned to the quotient width, so the quotient ends in the low bits.
    always_comb begin
        divider_load = 1'b0;
        divider_load_value = 64'd0;
        divider_step = 1'b0;
        divider_divide = 1'b0;
        addend = 64'd0;
        operand = 64'd0;
        subtract = 1'b1;
        case (state)
            DB_LOAD, NB_LOAD, VN_LOAD: divider_load = 1'b1;
            B_LOAD: begin
                divider_load = 1'b1;
                divider_load_value = {21'd0, nb_magnitude, 8'd0};
            end
            X_LOAD: divider_load = 1'b1;
            SPEED_LOAD: begin
                divider_load = 1'b1;
                divider_load_value = {32'd0, pitch_rate, 16'd0};
            end
            DB_RUN: begin
                divider_step = 1'b1;
                addend = first_bit ? {50'd0, sum_s2} : 64'd0;
                operand = second_bit ? {51'd0, sum_s1} : 64'd0;
            end
            NB_RUN: begin
                divider_step = 1'b1;
                addend = first_bit ? 64'(sum_t1) : 64'd0;
                operand = second_bit ? {41'd0, sum_t0} : 64'd0;
                subtract = (s1_negative == t0_negative);
            end
            VN_RUN: begin
                divider_step = 1'b1;
                addend = first_bit ? {31'd0, sum_t2} : 64'd0;
                operand = second_bit ? {41'd0, sum_t0} : 64'd0;
            end
            B_RUN: begin
                divider_step = 1'b1;
                divider_divide = 1'b1;
                operand = {18'd0, db, 21'd0};
            end
            X_RUN: begin
                divider_step = 1'b1;
                addend = first_bit ? {21'd0, nb_magnitude, 8'd0} : 64'd0;
                operand = second_bit ? {29'd0, nb_magnitude} : 64'd0;
            end
            CONF_RUN: begin
                divider_step = 1'b1;
                divider_divide = 1'b1;
                operand = {4'd0, vn, 16'd0};
            end
            SPEED_RUN: begin
                divider_step = 1'b1;
                divider_divide = 1'b1;
                operand = {27'd0, slope, 16'd0};
            end
            default: ;
        endcase
    end

    regression_divider u_divider (
        .clk(clk),
        .scan_en(scan_en),
        .load(divider_load),
        .load_value(divider_load_value),
        .step(divider_step),
        .divide(divider_divide),
        .addend(addend),
        .operand(operand),
        .subtract(subtract),
        .accumulator(accumulator)
    );

    // Hold the word until the scan converter takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else if ((state == RESULT) && !tag_discard) begin
            out_valid <= 1'b1;
            out_data[31:16] <= speed_saturated ? 16'hFFFF : accumulator[15:0];
            out_data[15:8] <= confidence;
            out_data[7] <= tag_map_first;
            out_data[6] <= tag_row_first;
            out_data[5:0] <= tag_line;
        end else if (out_ready) begin
            out_valid <= 1'b0;
        end
    end

    // Report the pixel and its end-lag beats
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pixel_done <= 1'b0;
            pixel_sent <= 1'b0;
            end_lag <= 1'b0;
        end else begin
            pixel_done <= ((state == SEND) && out_ready) || (((state == DRAIN) || (state == RESULT)) && tag_discard);
            pixel_sent <= out_valid & out_ready;
            end_lag <= take & beat[31];
        end
    end

    // Output word stays until taken
    property output_held;
        @(posedge clk) disable iff (!rst_n)
        out_valid && !out_ready |=> out_valid && $stable(out_data);
    endproperty
    assert property (output_held);

    // Quotients fit their steps: B below 2^21, confidence at most 255 since Nb^2 <= Db * Vn
    property slope_fits;
        @(posedge clk) disable iff (!rst_n)
        (state == B_LOAD) |=> (accumulator[63:21] < {39'd0, db});
    endproperty
    assert property (slope_fits);

    property confidence_fits;
        @(posedge clk) disable iff (!rst_n)
        (state == CONF_LOAD) |-> (accumulator[63:16] < {4'd0, vn});
    endproperty
    assert property (confidence_fits);

    // Done is a single-cycle pulse
    property done_pulse;
        @(posedge clk) disable iff (!rst_n)
        pixel_done |=> !pixel_done;
    endproperty
    assert property (done_pulse);

endmodule
