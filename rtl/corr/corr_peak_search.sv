// Offset snapshot and peak search
module corr_peak_search (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     snap_load,
    input  logic [15:0][28:0]        lag_sums,
    input  logic [15:0][27:0]        energy_lag,
    input  logic [28:0]              energy_total,
    input  logic [27:0]              energy_x,
    input  logic [2:0]               snap_offset,
    input  logic [5:0]               snap_line,
    input  logic [15:0]              snap_energy_min,
    output logic                     snapshot_free,

    input  logic                     normalize_idle,
    output logic                     normalize_start,
    output logic signed [3:0]        peak_lag,
    output logic [2:0][21:0]         window_correlation,
    output logic [2:0][19:0]         window_energy,
    output logic [19:0]              reduced_x,
    output logic                     first_offset,
    output logic                     out_of_map,
    output logic                     low_energy,
    output logic                     end_lag
);

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        SCAN,
        WINDOW_WAIT,
        WINDOW,
        FINISH
    } state_t;

    // Snapshot
    logic [15:0][28:0] snap_sums;
    logic [15:0][27:0] snap_lag_energy;
    logic [28:0]       snap_total;
    logic [27:0]       snap_x;
    logic [2:0]        offset_index;
    logic [5:0]        line;
    logic [23:0]       threshold;
    logic              snap_full;
    logic              snap_clk;

    // Search state
    state_t            state;
    logic [4:0]        read_index;
    logic [1:0]        phase;
    logic [1:0]        window_step;
    logic [3:0]        shift_x;
    logic [3:0]        shift_e;
    logic [3:0]        shift_c;
    logic              x_low;

    // Pipeline
    logic signed [28:0] selected_sum;
    logic [27:0]        selected_energy;
    logic signed [28:0] shifted_sum;
    logic [27:0]        shifted_energy;
    logic signed [11:0] coarse;
    logic [11:0]        coarse_magnitude;

    logic [22:0]        power;
    logic [11:0]        stage1_magnitude;
    logic               stage1_negative;
    logic [11:0]        stage1_energy;
    logic [22:0]        stage2_power;
    logic               stage2_negative;
    logic [11:0]        stage2_energy;
    logic [28:0]        stage3_left_high;
    logic [28:0]        stage3_left_low;
    logic [28:0]        stage3_right_high;
    logic [28:0]        stage3_right_low;
    logic               stage3_left_negative;
    logic               stage3_right_negative;
    logic [34:0]        stage4_left;
    logic [34:0]        stage4_right;
    logic               stage4_left_negative;
    logic               stage4_right_negative;

    logic [3:0]         best_index;
    logic [22:0]        best_power;
    logic               best_negative;
    logic [11:0]        best_energy;

    logic               update;
    logic               greater;
    logic [3:0]         update_index;
    logic signed [7:0]  neighbour_sum;
    logic signed [3:0]  offset;

    logic               search_busy;
    logic [2:0]         busy_history;
    logic               stage_clk;
    logic               best_clk;

    // Take the offset's sums once its last product is in
    clock_gate u_snap_gate (
        .clk(clk),
        .enable(snap_load),
        .test_enable(scan_en),
        .gated_clk(snap_clk)
    );

    always_ff @(posedge snap_clk) begin
        snap_sums <= lag_sums;
        snap_lag_energy <= energy_lag;
        snap_total <= energy_total;
        snap_x <= energy_x;
        offset_index <= snap_offset;
        line <= snap_line;
        threshold <= {snap_energy_min, 8'd0};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            snap_full <= 1'b0;
        end else if (snap_load) begin
            snap_full <= 1'b1;
        end else if (state == FINISH) begin
            snap_full <= 1'b0;
        end
    end

    assign snapshot_free = !snap_full;

    // Reduce the selected lag by the even shifts; Cauchy-Schwarz keeps |Cr| within 2^20, so bits 21:0 hold it
    assign selected_sum = $signed(snap_sums[read_index[3:0]]);
    assign selected_energy = snap_lag_energy[read_index[3:0]];
    assign shifted_sum = selected_sum >>> shift_c;
    assign shifted_energy = selected_energy >> shift_e;
    assign coarse = shifted_sum[21:10];
    assign coarse_magnitude = coarse[11] ? 12'(-coarse) : 12'(coarse);

    // Walk the lags one every three cycles, so that a new best lag is in place before the next cross product
    assign update = (state == SCAN) && (phase == 2'd1) && (read_index != 5'd0);
    assign update_index = 4'(read_index - 5'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            read_index <= 5'd0;
            phase <= 2'd0;
            window_step <= 2'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (snap_full) begin
                        state <= PREPARE;
                    end
                end
                PREPARE: begin
                    state <= SCAN;
                    read_index <= 5'd0;
                    phase <= 2'd0;
                end
                SCAN: begin
                    phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
                    if (phase == 2'd2) begin
                        read_index <= read_index + 5'd1;
                    end
                    if (update && (read_index == 5'd16)) begin
                        state <= WINDOW_WAIT;
                    end
                end
                WINDOW_WAIT: begin
                    if (normalize_idle) begin
                        state <= WINDOW;
                        read_index <= {1'b0, best_index - 4'd1};
                        window_step <= 2'd0;
                    end
                end
                WINDOW: begin
                    read_index <= {1'b0, read_index[3:0] + 4'd1};
                    window_step <= window_step + 2'd1;
                    if (window_step == 2'd2) begin
                        state <= FINISH;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Even shifts that bring each energy under 2^20
    function automatic logic [3:0] even_shift(input logic [28:0] energy);
        if (energy[28]) begin
            return 4'd10;
        end else if (energy[27:26] != 2'd0) begin
            return 4'd8;
        end else if (energy[25:24] != 2'd0) begin
            return 4'd6;
        end else if (energy[23:22] != 2'd0) begin
            return 4'd4;
        end else if (energy[21:20] != 2'd0) begin
            return 4'd2;
        end else begin
            return 4'd0;
        end
    endfunction

    // Prepare the shifts and the pixel checks
    always_ff @(posedge clk) begin
        if (state == PREPARE) begin
            shift_x <= even_shift({1'b0, snap_x});
            shift_e <= even_shift(snap_total);
            shift_c <= 4'(({1'b0, even_shift({1'b0, snap_x})} + {1'b0, even_shift(snap_total)}) >> 1);
            x_low <= ({4'd0, threshold} > snap_x);
        end
    end

    // Run the pipeline while a search is pending or under way, and for three cycles after, so
    // that the last change of its sources reaches stage 4. Every source (the snapshot, the
    // shifts, the read index and the best lag) changes only at an edge after which the
    // snapshot is full or the search is under way, so a closed gate only holds values that
    // the free-running stages would take again. The history starts full, which runs the
    // stages through reset and three cycles beyond it.
    assign search_busy = (state != IDLE) || snap_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_history <= 3'b111;
        end else begin
            busy_history <= {busy_history[1:0], search_busy};
        end
    end

    clock_gate u_stage_gate (
        .clk(clk),
        .enable(search_busy || (busy_history != 3'b000)),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    // Stage 1: coarse correlation and energy
    always_ff @(posedge stage_clk) begin
        stage1_magnitude <= coarse_magnitude;
        stage1_negative <= coarse[11];
        stage1_energy <= shifted_energy[19:8];
    end

    // Stage 2: P = Cm * |Cm|, kept as sign and magnitude
    assign power = stage1_magnitude * stage1_magnitude;

    always_ff @(posedge stage_clk) begin
        stage2_power <= power;
        stage2_negative <= stage1_negative;
        stage2_energy <= stage1_energy;
    end

    // Stage 3: cross products against the best lag, split to keep each multiply short
    always_ff @(posedge stage_clk) begin
        stage3_left_high <= stage2_power * best_energy[11:6];
        stage3_left_low <= stage2_power * best_energy[5:0];
        stage3_right_high <= best_power * stage2_energy[11:6];
        stage3_right_low <= best_power * stage2_energy[5:0];
        stage3_left_negative <= stage2_negative;
        stage3_right_negative <= best_negative;
    end

    // Stage 4: join the halves
    always_ff @(posedge stage_clk) begin
        stage4_left <= {stage3_left_high, 6'd0} + 35'(stage3_left_low);
        stage4_right <= {stage3_right_high, 6'd0} + 35'(stage3_right_low);
        stage4_left_negative <= stage3_left_negative;
        stage4_right_negative <= stage3_right_negative;
    end

    // Stage 5: signed compare of P(k) * Em(best) against P(best) * Em(k)
    always_comb begin
        case ({stage4_left_negative, stage4_right_negative})
            2'b00: greater = stage4_left > stage4_right;
            2'b01: greater = (stage4_left != 35'd0) || (stage4_right != 35'd0);
            2'b10: greater = 1'b0;
            default: greater = stage4_left < stage4_right;
        endcase
    end

    // A tie keeps the lower lag. The gate opens on every update and the compare stays in the
    // register's load, because the compare is too deep for the gate's enable.
    clock_gate u_best_gate (
        .clk(clk),
        .enable(update),
        .test_enable(scan_en),
        .gated_clk(best_clk)
    );

    always_ff @(posedge best_clk) begin
        if ((update_index == 4'd0) || greater) begin
            best_index <= update_index;
            best_power <= stage2_power;
            best_negative <= stage2_negative;
            best_energy <= stage2_energy;
        end
    end

    // Hand the peak and its neighbours to the normalizer, one gate a step
    for (genvar step = 0; step < 3; step++) begin : g_window
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable((state == WINDOW) && (window_step == 2'(step))),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk) begin
            window_correlation[step] <= shifted_sum[21:0];
            window_energy[step] <= shifted_energy[19:0];
        end
    end

    always_comb begin
        offset = offset_index[2] ? $signed({1'b0, offset_index}) - 4'sd3 : $signed({1'b0, offset_index}) - 4'sd4;
        neighbour_sum = $signed({2'b00, line}) + 8'(offset);
    end

    always_ff @(posedge clk) begin
        if (state == FINISH) begin
            peak_lag <= $signed(best_index ^ 4'b1000);
            reduced_x <= 20'(snap_x >> shift_x);
            first_offset <= (offset_index == 3'd0);
            out_of_map <= (neighbour_sum < 0) || (neighbour_sum > 63);
            low_energy <= x_low || (({10'd0, window_energy[1]} << shift_e) < {6'd0, threshold});
            end_lag <= (best_index == 4'd0) || (best_index == 4'd15);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            normalize_start <= 1'b0;
        end else begin
            normalize_start <= (state == FINISH);
        end
    end

endmodule
