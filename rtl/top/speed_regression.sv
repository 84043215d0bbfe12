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
    input  logic [7:0]       conf_min,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [31:0]      out_data
);

    typedef enum logic [4:0] {
        TAKE,
        GATE,
        SUM,
        FLUSH,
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

    typedef struct packed {
        logic db;
        logic nb;
        logic vn;
        logic b;
        logic x;
        logic conf;
        logic speed;
    } pass_t;

    state_t state;
    state_t state_next;

    logic [3:0]        head_valid;
    logic [3:0][20:0]  head_data;
    logic [3:0]        head_pop;
    logic [3:0]        corr_select;
    logic [3:0]        taken;
    logic [3:0]        taken_next;
    logic              take;
    logic [20:0]       beat;
    logic              pixel_finish;

    logic [2:0]        index;
    logic              accumulate;
    logic signed [5:0] next_bit;
    logic              last_step;
    pass_t             pass;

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
    logic              speed_masked;

    logic              divider_load;
    logic [63:0]       divider_load_value;
    logic              next_step;
    logic              next_divide;
    logic [63:0]       next_term;
    logic [63:0]       addend;
    logic [63:0]       operand;
    logic              subtract;
    logic [63:0]       accumulator;
    logic              slope_in_accumulator;
    logic [19:0]       slope_source;
    logic [31:0]       first_bits;
    logic [31:0]       second_bits;
    logic              first_top;
    logic              second_top;
    logic [4:0]        ahead_index;
    logic              first_bit_ahead;
    logic              second_bit_ahead;
    logic              first_step;
    logic              first_bit;
    logic              second_bit;
    logic [35:0]       nb_signed;

    // Buffer a whole pixel's results for each correlator, so that the correlators behind the
    // oldest pixel never stall on res_ready. Only the bits that the fit reads are kept.
    for (genvar i = 0; i < 4; i++) begin : g_result
        sync_fifo #(
            .WIDTH(21),
            .DEPTH(8)
        ) u_results (
            .clk(clk),
            .rst_n(rst_n),
            .scan_en(scan_en),
            .in_valid(res_valid[i]),
            .in_ready(res_ready[i]),
            .in_data({res_data[i][31:23], res_data[i][11:0]}),
            .out_valid(head_valid[i]),
            .out_ready(head_pop[i]),
            .out_data(head_data[i])
        );
    end

    // Register the correlator of the oldest pixel as a one-hot select, so that a pop is a
    // shallow function of registers. The head tag moves in the cycle after pixel_done, so the
    // select stays clear in the cycle of the finish and the cycle of pixel_done.
    assign pixel_finish = ((state == SEND) && out_ready)
                        || (((state == DRAIN) || (state == RESULT)) && tag_discard);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_select <= 4'd0;
        end else begin
            corr_select <= 4'd0;
            if (tag_valid && !pixel_finish && !pixel_done) begin
                corr_select[tag_corr] <= 1'b1;
            end
        end
    end

    // Take the pixel's eight beats as they arrive, whatever the fit is doing
    assign take = ((corr_select & head_valid) != 4'd0) && !taken[3];
    assign head_pop = taken[3] ? 4'd0 : corr_select;
    assign taken_next = taken + 4'(take);

    always_comb begin
        beat = 21'd0;
        for (int i = 0; i < 4; i++) begin
            beat = beat | (corr_select[i] ? head_data[i] : 21'd0);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            taken <= 4'd0;
        end else if (pixel_finish) begin
            taken <= 4'd0;
        end else begin
            taken <= taken_next;
        end
    end

    // Feed each offset to the sums once it is stored. Delays keep 12 bits, because the
    // correlator's delays stay within lags -8 to +8, and the fit's widths follow from that.
    assign accumulate = (state == SUM) && ({1'b0, index} < taken);

    regression_sums u_sums (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .store_write(take),
        .store_position(taken[2:0]),
        .beat_weight(beat[19:12]),
        .beat_delay(beat[11:0]),
        .gate(state == GATE),
        .accumulate(accumulate),
        .index(index),
        .s1_to_magnitude(state == DRAIN),
        .t0_to_magnitude(state == DB_LOAD),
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

    // Sequence the pixel. The sums run three cycles behind SUM, so FLUSH and DRAIN wait for
    // S0 to S2 and the offset count, and DB_LOAD for T0.
    assign last_step = next_bit[5];

    always_comb begin
        state_next = state;
        case (state)
            TAKE: begin
                if (taken_next >= 4'd5) begin
                    state_next = GATE;
                end
            end
            GATE: state_next = SUM;
            SUM: begin
                if (accumulate && (index == 3'd7)) begin
                    state_next = FLUSH;
                end
            end
            FLUSH: state_next = DRAIN;
            DRAIN: begin
                if (tag_discard) begin
                    state_next = TAKE;
                end else if (weighted_count < 4'd2) begin
                    state_next = RESULT;
                end else begin
                    state_next = DB_LOAD;
                end
            end
            DB_LOAD: state_next = DB_RUN;
            DB_RUN: begin
                if (last_step) begin
                    state_next = NB_LOAD;
                end
            end
            NB_LOAD: state_next = NB_RUN;
            NB_RUN: begin
                if (last_step) begin
                    state_next = VN_LOAD;
                end
            end
            VN_LOAD: state_next = VN_RUN;
            VN_RUN: begin
                if (last_step) begin
                    state_next = B_LOAD;
                end
            end
            B_LOAD: state_next = B_RUN;
            B_RUN: begin
                if (last_step) begin
                    state_next = X_LOAD;
                end
            end
            X_LOAD: begin
                if (accumulator[20:0] == 21'd0) begin
                    state_next = RESULT;
                end else if (weighted_count == 4'd2) begin
                    state_next = SPEED_LOAD;
                end else begin
                    state_next = X_RUN;
                end
            end
            X_RUN: begin
                if (last_step) begin
                    state_next = CONF_LOAD;
                end
            end
            CONF_LOAD: state_next = CONF_RUN;
            CONF_RUN: begin
                if (last_step) begin
                    state_next = CONF_STORE;
                end
            end
            CONF_STORE: state_next = SPEED_LOAD;
            // Run the speed pass even when the speed saturates, so that no slope compare sits
            // ahead of the registers that follow the state. A slope at or below PITCH_RATE
            // sets every quotient bit, which is the saturated 65535.
            SPEED_LOAD: state_next = SPEED_RUN;
            SPEED_RUN: begin
                if (last_step) begin
                    state_next = RESULT;
                end
            end
            RESULT: begin
                if (tag_discard) begin
                    state_next = TAKE;
                end else begin
                    state_next = SEND;
                end
            end
            SEND: begin
                if (out_ready) begin
                    state_next = TAKE;
                end
            end
            default: state_next = TAKE;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= TAKE;
        end else begin
            state <= state_next;
        end
    end

    always_ff @(posedge clk) begin
        if (state == GATE) begin
            index <= 3'd0;
        end else if (accumulate) begin
            index <= index + 3'd1;
        end
    end

    // Count down the multiplier bit of the next step; it runs below zero in the last step
    always_ff @(posedge clk) begin
        case (state_next)
            DB_LOAD: next_bit <= 6'sd11;
            NB_LOAD: next_bit <= 6'sd11;
            VN_LOAD: next_bit <= 6'sd21;
            B_LOAD: next_bit <= 6'sd20;
            X_LOAD: next_bit <= 6'sd19;
            CONF_LOAD: next_bit <= 6'sd7;
            SPEED_LOAD: next_bit <= 6'sd15;
            default: begin
                if (is_run(state_next)) begin
                    next_bit <= next_bit - 6'sd1;
                end
            end
        endcase
    end

    // Register the pass of the next step, one-hot, and whether that step is its first
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass <= '0;
            slope_in_accumulator <= 1'b0;
            first_step <= 1'b0;
        end else begin
            pass <= pass_of(state_next);
            slope_in_accumulator <= (state_next == X_LOAD);
            first_step <= (state_next == DB_LOAD) || (state_next == NB_LOAD) || (state_next == VN_LOAD)
                       || (state_next == X_LOAD);
        end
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
            default: ;
        endcase
    end

    // Select the multiplier words of the pass. In X_LOAD the slope is still in the
    // accumulator, because it is stored at the same edge as the first step's term. The X pass
    // starts at bit 19, since B stays below 2^20 (see slope_below_2_20).
    assign slope_source = slope_in_accumulator ? accumulator[19:0] : slope[19:0];

    always_comb begin
        if (pass.x) begin
            first_bits = {12'd0, slope_source};
            second_bits = {12'd0, slope_source};
            first_top = first_bits[19];
            second_top = second_bits[19];
        end else if (pass.vn) begin
            first_bits = {21'd0, sum_s0};
            second_bits = {9'd0, sum_t0};
            first_top = first_bits[21];
            second_top = second_bits[21];
        end else begin
            first_bits = {21'd0, sum_s0};
            second_bits = {19'd0, sum_s1};
            first_top = first_bits[11];
            second_top = second_bits[11];
        end
    end

    // Select the bits of the step after next into registers, so that only the first step of a
    // pass, which takes the top bits, reads a source directly
    assign ahead_index = 5'(next_bit - 6'sd1);

    always_ff @(posedge clk) begin
        first_bit_ahead <= first_bits[ahead_index];
        second_bit_ahead <= second_bits[ahead_index];
    end

    assign first_bit = first_step ? first_top : first_bit_ahead;
    assign second_bit = first_step ? second_top : second_bit_ahead;

    // Load the divider from the state
    always_comb begin
        divider_load = 1'b0;
        divider_load_value = 64'd0;
        case (state)
            DB_LOAD, NB_LOAD, VN_LOAD, X_LOAD: divider_load = 1'b1;
            B_LOAD: begin
                divider_load = 1'b1;
                divider_load_value = {21'd0, nb_magnitude, 8'd0};
            end
            SPEED_LOAD: begin
                divider_load = 1'b1;
                divider_load_value = {32'd0, pitch_rate, 16'd0};
            end
            default: ;
        endcase
    end

    // Decode the divider's next step one cycle ahead. Multiplies run MSB first over the
    // multiplier bits, two products at once (Db, Nb, Vn, 255 * B * |Nb|); each divide puts its
    // numerator in the accumulator with the divisor aligned to the quotient width, so the
    // quotient ends in the low bits.
    always_comb begin
        addend = 64'd0;
        operand = 64'd0;
        if (pass.db && first_bit) begin
            addend = addend | {50'd0, sum_s2};
        end
        if (pass.db && second_bit) begin
            operand = operand | {51'd0, sum_s1};
        end
        if (pass.nb && first_bit) begin
            addend = addend | 64'(sum_t1);
        end
        if ((pass.nb || pass.vn) && second_bit) begin
            operand = operand | {41'd0, sum_t0};
        end
        if (pass.vn && first_bit) begin
            addend = addend | {31'd0, sum_t2};
        end
        if (pass.x && first_bit) begin
            addend = addend | {21'd0, nb_magnitude, 8'd0};
        end
        if (pass.x && second_bit) begin
            operand = operand | {29'd0, nb_magnitude};
        end
        if (pass.b) begin
            operand = operand | {18'd0, db, 21'd0};
        end
        if (pass.conf) begin
            operand = operand | {4'd0, vn, 16'd0};
        end
        if (pass.speed) begin
            operand = operand | {27'd0, slope, 16'd0};
        end
    end

    assign subtract = !pass.nb || (s1_negative == t0_negative);
    assign next_divide = pass.b | pass.conf | pass.speed;
    assign next_term = addend + (subtract ? ~operand : operand) + 64'(subtract);
    assign next_step = is_run(state_next);

    regression_divider u_divider (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .load(divider_load),
        .load_value(divider_load_value),
        .next_step(next_step),
        .next_divide(next_divide),
        .next_term(next_term),
        .accumulator(accumulator)
    );

    // Send no speed below the least confidence
    assign speed_masked = speed_saturated || (confidence < conf_min);

    // Hold the word until the scan converter takes it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= 32'd0;
        end else if ((state == RESULT) && !tag_discard) begin
            out_valid <= 1'b1;
            out_data[31:16] <= speed_masked ? 16'hFFFF : accumulator[15:0];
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
            pixel_done <= pixel_finish;
            pixel_sent <= out_valid & out_ready;
            end_lag <= take & beat[20];
        end
    end

    function automatic logic is_run(input state_t value);
        case (value)
            DB_RUN, NB_RUN, VN_RUN, B_RUN, X_RUN, CONF_RUN, SPEED_RUN: is_run = 1'b1;
            default: is_run = 1'b0;
        endcase
    endfunction

    function automatic pass_t pass_of(input state_t value);
        pass_of = '0;
        case (value)
            DB_LOAD, DB_RUN: pass_of.db = 1'b1;
            NB_LOAD, NB_RUN: pass_of.nb = 1'b1;
            VN_LOAD, VN_RUN: pass_of.vn = 1'b1;
            B_LOAD, B_RUN: pass_of.b = 1'b1;
            X_LOAD, X_RUN: pass_of.x = 1'b1;
            CONF_LOAD, CONF_RUN: pass_of.conf = 1'b1;
            SPEED_LOAD, SPEED_RUN: pass_of.speed = 1'b1;
            default: ;
        endcase
    endfunction

    // Output word stays until taken
    property output_held;
        @(posedge clk) disable iff (!rst_n)
        out_valid && !out_ready |=> out_valid && $stable(out_data);
    endproperty
    assert property (output_held);

    // Beats come only from the correlator of the oldest pixel, which the registered select
    // must still name
    property take_from_head;
        @(posedge clk) disable iff (!rst_n)
        take |-> tag_valid && (corr_select == (4'd1 << tag_corr));
    endproperty
    assert property (take_from_head);

    // Quotients fit their steps: B below 2^21, confidence at most 255 since Nb^2 <= Db * Vn
    property slope_fits;
        @(posedge clk) disable iff (!rst_n)
        (state == B_LOAD) |=> (accumulator[63:21] < {18'd0, db});
    endproperty
    assert property (slope_fits);

    // The fitted slope is a weighted mean of the slopes between pairs of offsets, and 12-bit
    // delays of neighbouring offsets differ by at most 4095, so B is at most 4095 * 256
    property slope_below_2_20;
        @(posedge clk) disable iff (!rst_n)
        (state == X_LOAD) |-> !accumulator[20];
    endproperty
    assert property (slope_below_2_20);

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
