// Trace writer
module trace_writer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        enable,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_mark,

    output logic        wr_en,
    output logic [3:0]  wr_bank,
    output logic [7:0]  wr_addr,
    output logic [63:0] wr_data,

    output logic        row_begin,
    output logic        row_complete,
    output logic        map_begin,
    output logic        map_abandon,
    output logic        ring_clear,
    input  logic [7:0]  slot_free,
    input  logic        drain_done,

    output logic        err_row,
    output logic        err_early_start,
    output logic        err_outside_map,
    output logic        err_start_row,
    output logic        status_discarding,
    output logic        status_draining
);

    typedef enum logic [1:0] {
        IDLE       = 2'd0,
        RECEIVING  = 2'd1,
        DISCARDING = 2'd2,
        WAITING    = 2'd3
    } intake_t;

    intake_t     intake_state;
    intake_t     intake_next;
    logic [6:0]  expected_row;
    logic [8:0]  beat;

    logic        skid_ready;
    logic        head_valid;
    logic [71:0] head;
    logic [63:0] head_data;
    logic        head_start;
    logic [6:0]  head_row;

    logic        go;
    logic        take;
    logic        accept;
    logic        next_free;
    logic        row_matches;
    logic        row_last_beat;
    logic        map_last_row;

    logic        abandon;
    logic        flag_row;
    logic        flag_early_start;
    logic        flag_outside_map;
    logic        flag_start_row;

    // Buffer the input, entered only while in_ready is high
    skid_buffer #(
        .WIDTH(72)
    ) u_skid (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid & in_ready),
        .in_ready (skid_ready),
        .in_data  ({in_mark, in_data}),
        .out_valid(head_valid),
        .out_ready(take),
        .out_data (head)
    );

    assign head_data = head[63:0];
    assign head_start = head[71];
    assign head_row = head[70:64];

    // Classify the head beat
    assign go = enable & head_valid;
    assign next_free = slot_free[expected_row[2:0]];
    assign row_matches = (head_row == expected_row);
    assign row_last_beat = (beat == 9'd511);
    assign map_last_row = (expected_row == 7'd127);

    always_comb begin
        intake_next = intake_state;
        take = 1'b0;
        accept = 1'b0;
        abandon = 1'b0;
        flag_row = 1'b0;
        flag_early_start = 1'b0;
        flag_outside_map = 1'b0;
        flag_start_row = 1'b0;

        case (intake_state)
            IDLE: begin
                if (go) begin
                    if (!head_start) begin
                        take = 1'b1;
                        flag_outside_map = 1'b1;
                        intake_next = DISCARDING;
                    end else if (head_row != 7'd0) begin
                        take = 1'b1;
                        flag_start_row = 1'b1;
                        intake_next = DISCARDING;
                    end else if (slot_free[0]) begin
                        take = 1'b1;
                        accept = 1'b1;
                        intake_next = RECEIVING;
                    end
                end
            end

            RECEIVING: begin
                if (go) begin
                    if (head_start) begin
                        abandon = 1'b1;
                        flag_early_start = 1'b1;
                        if (head_row == 7'd0) begin
                            intake_next = WAITING;
                        end else begin
                            take = 1'b1;
                            flag_start_row = 1'b1;
                            intake_next = DISCARDING;
                        end
                    end else if (!row_matches) begin
                        take = 1'b1;
                        abandon = 1'b1;
                        flag_row = 1'b1;
                        intake_next = DISCARDING;
                    end else if ((beat != 9'd0) || next_free) begin
                        take = 1'b1;
                        accept = 1'b1;
                        if (row_last_beat && map_last_row) begin
                            intake_next = IDLE;
                        end
                    end
                end
            end

            DISCARDING: begin
                if (go) begin
                    if (!head_start) begin
                        take = 1'b1;
                        flag_outside_map = 1'b1;
                    end else if (head_row != 7'd0) begin
                        take = 1'b1;
                        flag_start_row = 1'b1;
                    end else begin
                        intake_next = WAITING;
                    end
                end
            end

            WAITING: begin
                if (drain_done) begin
                    intake_next = IDLE;
                end
            end

        endcase
    end

    // Track the intake state and the position in the map
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            intake_state <= IDLE;
            expected_row <= 7'd0;
            beat <= 9'd0;
        end else begin
            intake_state <= intake_next;
            if (abandon) begin
                expected_row <= 7'd0;
                beat <= 9'd0;
            end else if (accept) begin
                beat <= beat + 9'd1;
                if (row_last_beat) begin
                    expected_row <= expected_row + 7'd1;
                end
            end
        end
    end

    // Drop ready in the cycle after the head is held. The skid buffer has room for the one
    // beat that can arrive meanwhile, so ready stays a plain register output.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_ready <= 1'b0;
        end else begin
            in_ready <= enable & (~head_valid | take);
        end
    end

    // Register the bank write and the events to the dispatcher
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_en <= 1'b0;
            wr_bank <= 4'd0;
            wr_addr <= 8'd0;
            row_begin <= 1'b0;
            row_complete <= 1'b0;
            map_begin <= 1'b0;
            map_abandon <= 1'b0;
            ring_clear <= 1'b0;
        end else begin
            wr_en <= accept;
            if (accept) begin
                wr_bank <= {expected_row[2:0], beat[8]};
                wr_addr <= beat[7:0];
            end
            row_begin <= accept & (beat == 9'd0);
            row_complete <= accept & row_last_beat;
            map_begin <= accept & (intake_state == IDLE);
            map_abandon <= abandon;
            ring_clear <= (intake_state == WAITING) & drain_done;
        end
    end

    // Hold the write data. The gate opens on the accept without run and the head's row
    // compare, which keeps the deepest terms out of the enable.
    logic data_clk;
    logic data_open;

    assign data_open = head_valid && (((intake_state == IDLE) && slot_free[0])
                                      || ((intake_state == RECEIVING) && ((beat != 9'd0) || next_free)));

    clock_gate u_data_gate (
        .clk(clk),
        .enable(data_open),
        .test_enable(scan_en),
        .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (accept) begin
            wr_data <= head_data;
        end
    end

    // Register the error pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            err_row <= 1'b0;
            err_early_start <= 1'b0;
            err_outside_map <= 1'b0;
            err_start_row <= 1'b0;
        end else begin
            err_row <= flag_row;
            err_early_start <= flag_early_start;
            err_outside_map <= flag_outside_map;
            err_start_row <= flag_start_row;
        end
    end

    assign status_discarding = (intake_state == DISCARDING);
    assign status_draining = (intake_state == WAITING);

    // Normal operation
    p1_map_start: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row == 7'd0 && slot_free[0]
        |=> intake_state == RECEIVING && expected_row == 7'd0 && beat == 9'd1 && map_begin && row_begin && wr_en);
    c1_map_start: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row == 7'd0 && slot_free[0]
        ##1 intake_state == RECEIVING && expected_row == 7'd0 && beat == 9'd1 && map_begin && row_begin && wr_en);

    p2_map_start_waits: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row == 7'd0 && !slot_free[0]
        |=> intake_state == IDLE && !$past(take));
    c2_map_start_waits: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row == 7'd0 && ~slot_free[0]
        ##1 intake_state == IDLE);

    p3_row_start: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && row_matches && beat == 9'd0 && next_free
        |=> intake_state == RECEIVING && beat == 9'd1 && row_begin && wr_en);
    c3_row_start: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && row_matches && beat == 9'd0 && next_free
        ##1 intake_state == RECEIVING && beat == 9'd1 && row_begin && wr_en);

    p4_row_waits: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && row_matches && beat == 9'd0 && !next_free
        |=> intake_state == RECEIVING && beat == 9'd0 && !$past(take));
    c4_row_waits: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && row_matches && beat == 9'd0 && ~next_free
        ##1 intake_state == RECEIVING && beat == 9'd0);

    p5_beat: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && row_matches && beat != 9'd0 && !row_last_beat
        |=> intake_state == RECEIVING && beat == $past(beat) + 9'd1 && $stable(expected_row) && wr_en);
    c5_beat: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && row_matches && beat != 9'd0 && ~row_last_beat
        ##1 intake_state == RECEIVING && wr_en);

    p6_row_complete: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && row_matches && row_last_beat && !map_last_row
        |=> intake_state == RECEIVING && beat == 9'd0 && expected_row == $past(expected_row) + 7'd1 && row_complete);
    c6_row_complete: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && row_matches && row_last_beat && ~map_last_row
        ##1 intake_state == RECEIVING && beat == 9'd0 && row_complete);

    p7_map_complete: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && row_matches && row_last_beat && map_last_row
        |=> intake_state == IDLE && expected_row == 7'd0 && beat == 9'd0 && row_complete);
    c7_map_complete: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && row_matches && row_last_beat && map_last_row
        ##1 intake_state == IDLE && expected_row == 7'd0 && beat == 9'd0 && row_complete);

    p8_hold: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state != WAITING && !go
        |=> $stable(intake_state) && $stable(expected_row) && $stable(beat) && !$past(take) && !wr_en);
    c8_hold: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state != WAITING && ~go && head_valid
        ##1 ~wr_en);

    // Marker errors and the drain
    p9_start_row: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row != 7'd0
        |=> intake_state == DISCARDING && err_start_row && !map_abandon && $past(take));
    c9_start_row: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && head_start && head_row != 7'd0
        ##1 intake_state == DISCARDING && err_start_row && ~map_abandon);

    p10_outside_map: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && !head_start
        |=> intake_state == DISCARDING && err_outside_map && !map_abandon && $past(take));
    c10_outside_map: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == IDLE && go && ~head_start
        ##1 intake_state == DISCARDING && err_outside_map && ~map_abandon);

    p11_row_error: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && !head_start && !row_matches
        |=> intake_state == DISCARDING && err_row && map_abandon && $past(take) && !wr_en);
    c11_row_error: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && ~head_start && ~row_matches
        ##1 intake_state == DISCARDING && err_row && map_abandon && ~wr_en);

    p12_early_start: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && head_start && head_row == 7'd0
        |=> intake_state == WAITING && err_early_start && map_abandon && !$past(take));
    c12_early_start: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && head_start && head_row == 7'd0
        ##1 intake_state == WAITING && err_early_start && map_abandon);

    p13_early_bad_start: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && head_start && head_row != 7'd0
        |=> intake_state == DISCARDING && err_early_start && err_start_row && map_abandon && $past(take));
    c13_early_bad_start: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == RECEIVING && go && head_start && head_row != 7'd0
        ##1 intake_state == DISCARDING && err_early_start && err_start_row && map_abandon);

    p14_restart: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && head_start && head_row == 7'd0
        |=> intake_state == WAITING && !$past(take));
    c14_restart: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && head_start && head_row == 7'd0
        ##1 intake_state == WAITING);

    p15_discard_start: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && head_start && head_row != 7'd0
        |=> intake_state == DISCARDING && err_start_row && $past(take) && !wr_en);
    c15_discard_start: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && head_start && head_row != 7'd0
        ##1 intake_state == DISCARDING && err_start_row && ~wr_en);

    p16_discard_beat: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && !head_start
        |=> intake_state == DISCARDING && err_outside_map && $past(take) && !wr_en);
    c16_discard_beat: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == DISCARDING && go && ~head_start
        ##1 intake_state == DISCARDING && err_outside_map && ~wr_en);

    p17_drain_wait: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == WAITING && !drain_done
        |=> intake_state == WAITING && !$past(take));
    c17_drain_wait: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == WAITING && ~drain_done
        ##1 intake_state == WAITING);

    p18_drain_done: assert property (@(posedge clk) disable iff (!rst_n)
        intake_state == WAITING && drain_done
        |=> intake_state == IDLE && ring_clear && !$past(take));
    c18_drain_done: cover property (@(posedge clk) disable iff (!rst_n)
        intake_state == WAITING && drain_done
        ##1 intake_state == IDLE && ring_clear);

    // Bank write port and input port
    p19_write: assert property (@(posedge clk) disable iff (!rst_n)
        accept
        |=> wr_en && wr_bank == {$past(expected_row[2:0]), $past(beat[8])} && wr_addr == $past(beat[7:0])
            && wr_data == $past(head_data));
    c19_write: cover property (@(posedge clk) disable iff (!rst_n)
        accept
        ##1 wr_en);

    p20_no_write: assert property (@(posedge clk) disable iff (!rst_n)
        !accept
        |=> !wr_en && !row_begin && !row_complete && !map_begin);
    c20_no_write: cover property (@(posedge clk) disable iff (!rst_n)
        ~accept && wr_en
        ##1 ~wr_en && ~row_begin && ~row_complete && ~map_begin);

    p21_reset_ready: assert property (@(posedge clk)
        !rst_n |=> !in_ready);
    c21_reset_ready: cover property (@(posedge clk)
        ~rst_n ##1 ~in_ready && rst_n);

    p22_enable_ready: assert property (@(posedge clk) disable iff (!rst_n)
        !enable |=> !in_ready);
    c22_enable_ready: cover property (@(posedge clk) disable iff (!rst_n)
        in_ready && ~enable ##1 ~in_ready);

    p23_held_ready: assert property (@(posedge clk) disable iff (!rst_n)
        go && !take |=> !in_ready);
    c23_held_ready: cover property (@(posedge clk) disable iff (!rst_n)
        in_ready && go && ~take ##1 ~in_ready);

    p24_no_loss: assert property (@(posedge clk) disable iff (!rst_n)
        in_ready |-> skid_ready);
    c24_no_loss: cover property (@(posedge clk) disable iff (!rst_n)
        in_valid && in_ready && head_valid && ~take);

    p25_sender_holds: assume property (@(posedge clk) disable iff (!rst_n)
        in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_mark));
    c25_sender_holds: cover property (@(posedge clk) disable iff (!rst_n)
        in_valid && ~in_ready ##1 in_valid && in_ready);

endmodule
