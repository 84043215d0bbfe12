// Job dispatcher
module job_dispatcher (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,
    input  logic             enable,
    input  logic [15:0]      energy_min,

    input  logic             wr_en,
    input  logic [2:0]       wr_slot,
    input  logic             row_begin,
    input  logic             row_complete,
    input  logic             map_begin,
    input  logic             map_abandon,
    input  logic             ring_clear,
    output logic [7:0]       slot_free,
    output logic             drain_done,

    output logic [3:0]       job_valid,
    input  logic [3:0]       job_ready,
    output logic [3:0][5:0]  job_line,
    output logic [3:0][2:0]  job_slot_above,
    output logic [3:0][2:0]  job_slot_centre,
    output logic [3:0][2:0]  job_slot_below,
    output logic [3:0][15:0] job_energy_min,

    output logic             tag_valid,
    output logic [1:0]       tag_corr,
    output logic [5:0]       tag_line,
    output logic             tag_row_first,
    output logic             tag_map_first,
    output logic             tag_discard,
    input  logic             pixel_done,

    output logic [6:0]       status_row,
    output logic             status_busy
);

    localparam int DEPTH = 16;

    typedef enum logic [1:0] {
        FREE     = 2'd0,
        WRITING  = 2'd1,
        COMPLETE = 2'd2
    } slot_t;

    typedef enum logic [1:0] {
        IDLE     = 2'd0,
        WAIT_ROW = 2'd1,
        ISSUE    = 2'd2
    } dispatch_t;

    function automatic logic [2:0] slot_above(input logic [6:0] row);
        if (row == 7'd0) begin
            return 3'd0;
        end
        return row[2:0] - 3'd1;
    endfunction

    function automatic logic [2:0] slot_below(input logic [6:0] row);
        if (row == 7'd127) begin
            return 3'd7;
        end
        return row[2:0] + 3'd1;
    endfunction

    dispatch_t        dispatch_state;
    logic [6:0]       dispatch_row;
    logic [5:0]       dispatch_line;
    logic             map_queued;
    logic             map_parity;

    slot_t            slot_state [8];
    logic [7:0]       slot_count [8];
    logic [7:0]       slot_passed;
    logic [7:0]       slot_usable;
    logic [7:0]       slot_release;
    logic [7:0]       slot_pass;
    logic [7:0]       slot_up;
    logic [7:0]       slot_down;

    logic [DEPTH-1:0] entry_valid;
    logic [5:0]       entry_line [DEPTH];
    logic [6:0]       entry_row [DEPTH];
    logic [DEPTH-1:0] entry_map;
    logic [DEPTH-1:0] entry_discard;

    logic [DEPTH-1:0] kept_valid;
    logic [5:0]       kept_line [DEPTH];
    logic [6:0]       kept_row [DEPTH];
    logic [DEPTH-1:0] kept_map;
    logic [DEPTH-1:0] kept_discard;
    logic [DEPTH-1:0] entry_load;
    logic [DEPTH-1:0] next_valid;
    logic [5:0]       next_line [DEPTH];
    logic [6:0]       next_row [DEPTH];
    logic [DEPTH-1:0] next_map;
    logic [DEPTH-1:0] next_discard;

    logic [2:0]       row_above;
    logic [2:0]       row_centre;
    logic [2:0]       row_below;
    logic [6:0]       tag_row;
    logic [2:0]       tag_above;
    logic [2:0]       tag_centre;
    logic [2:0]       tag_below;

    logic             stop;
    logic             row_start;
    logic [1:0]       target;
    logic             issue;
    logic [3:0]       issue_to;
    logic             issue_open;
    logic             finish;
    logic             take_queued;
    logic             new_map;

    // Find the slots of the row being dispatched and of the oldest pixel in flight
    assign row_above = slot_above(dispatch_row);
    assign row_centre = dispatch_row[2:0];
    assign row_below = slot_below(dispatch_row);
    assign tag_row = entry_row[0];
    assign tag_above = slot_above(tag_row);
    assign tag_centre = tag_row[2:0];
    assign tag_below = slot_below(tag_row);

    // Decide the dispatch step
    assign stop = map_abandon & ~map_queued & (dispatch_state != IDLE);
    assign row_start = (dispatch_state == WAIT_ROW) & enable & ~stop & slot_usable[row_above]
                     & slot_usable[row_centre] & slot_usable[row_below];
    assign target = dispatch_line[1:0];

    // Issue only into an empty job register, so that job_ready reaches no logic but that
    // register's own valid bit. Each register's load is decoded from its own valid bit.
    for (genvar c = 0; c < 4; c++) begin : g_issue
        assign issue_to[c] = (dispatch_state == ISSUE) & enable & ~stop & (target == 2'(c)) & ~job_valid[c]
                           & ~entry_valid[DEPTH-1];
    end
    assign issue = |issue_to;
    assign finish = issue & (dispatch_row == 7'd127) & (dispatch_line == 6'd63);
    assign take_queued = map_queued & ~map_abandon;
    assign new_map = ((dispatch_state == IDLE) & map_begin) | (finish & (take_queued | map_begin));

    // Open the issue gates from registers alone: issue without run and stop
    assign issue_open = (dispatch_state == ISSUE) & ~job_valid[target] & ~entry_valid[DEPTH-1];

    // Advance the dispatcher
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_state <= IDLE;
            dispatch_row <= 7'd0;
            dispatch_line <= 6'd0;
            map_parity <= 1'b0;
        end else if (stop) begin
            dispatch_state <= IDLE;
        end else if (new_map) begin
            dispatch_state <= WAIT_ROW;
            dispatch_row <= 7'd0;
            dispatch_line <= 6'd0;
            map_parity <= ~map_parity;
        end else if (finish) begin
            dispatch_state <= IDLE;
        end else if (row_start) begin
            dispatch_state <= ISSUE;
        end else if (issue) begin
            dispatch_line <= dispatch_line + 6'd1;
            if (dispatch_line == 6'd63) begin
                dispatch_state <= WAIT_ROW;
                dispatch_row <= dispatch_row + 7'd1;
            end
        end
    end

    // Note a map that waits behind the dispatched one
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_queued <= 1'b0;
        end else if (map_abandon | finish) begin
            map_queued <= 1'b0;
        end else if (map_begin & (dispatch_state != IDLE)) begin
            map_queued <= 1'b1;
        end
    end

    // Keep slot states, counts and passed flags
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            // Read a complete slot that is not passed as one of the dispatched map. An older
            // row is always passed, and the dispatcher never asks for a row of the map behind.
            slot_usable[s] = (slot_state[s] == COMPLETE) & ~slot_passed[s];
            slot_release[s] = (slot_state[s] == COMPLETE) & (slot_count[s] == 8'd0) & slot_passed[s];
            slot_up[s] = row_start & ((row_above == 3'(s)) | (row_centre == 3'(s)) | (row_below == 3'(s)));
            slot_down[s] = pixel_done & ((tag_above == 3'(s)) | (tag_centre == 3'(s)) | (tag_below == 3'(s)));
            slot_pass[s] = (row_start & (dispatch_row >= 7'd2) & ((row_centre - 3'd2) == 3'(s)))
                         | (finish & (s >= 6));
            slot_free[s] = (slot_state[s] == FREE);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 8; s++) begin
                slot_state[s] <= FREE;
            end
            slot_passed <= 8'd0;
        end else if (ring_clear) begin
            for (int s = 0; s < 8; s++) begin
                slot_state[s] <= FREE;
            end
            slot_passed <= 8'd0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                if (slot_state[s] == FREE) begin
                    if (row_begin & (wr_slot == 3'(s))) begin
                        slot_state[s] <= WRITING;
                    end
                end else if (slot_state[s] == WRITING) begin
                    if (map_abandon) begin
                        slot_state[s] <= FREE;
                    end else if (row_complete & (wr_slot == 3'(s))) begin
                        slot_state[s] <= COMPLETE;
                    end
                end else if (slot_release[s]) begin
                    slot_state[s] <= FREE;
                end

                if (slot_release[s]) begin
                    slot_passed[s] <= 1'b0;
                end else if (slot_pass[s]) begin
                    slot_passed[s] <= 1'b1;
                end
            end
        end
    end

    // Count the pixels in flight that read each slot. The gate stays open while a row waits,
    // because row_start itself is too deep for an enable.
    logic count_clk;

    clock_gate u_count_gate (
        .clk(clk),
        .enable((dispatch_state == WAIT_ROW) || pixel_done || ring_clear),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 0; s < 8; s++) begin
                slot_count[s] <= 8'd0;
            end
        end else if (ring_clear) begin
            for (int s = 0; s < 8; s++) begin
                slot_count[s] <= 8'd0;
            end
        end else begin
            for (int s = 0; s < 8; s++) begin
                slot_count[s] <= slot_count[s] + (slot_up[s] ? 8'd64 : 8'd0) - {7'd0, slot_down[s]};
            end
        end
    end

    // Pop the in-flight list at the head, then push behind the last entry
    always_comb begin
        for (int k = 0; k < DEPTH; k++) begin
            if (pixel_done && (k < DEPTH - 1)) begin
                kept_valid[k] = entry_valid[k + 1];
                kept_line[k] = entry_line[k + 1];
                kept_row[k] = entry_row[k + 1];
                kept_map[k] = entry_map[k + 1];
                kept_discard[k] = entry_discard[k + 1];
            end else begin
                kept_valid[k] = entry_valid[k] & ~pixel_done;
                kept_line[k] = entry_line[k];
                kept_row[k] = entry_row[k];
                kept_map[k] = entry_map[k];
                kept_discard[k] = entry_discard[k];
            end
        end

        for (int k = 0; k < DEPTH; k++) begin
            if (k == 0) begin
                entry_load[k] = issue & ~kept_valid[k];
            end else begin
                entry_load[k] = issue & ~kept_valid[k] & kept_valid[k - 1];
            end
            next_valid[k] = kept_valid[k] | entry_load[k];
            next_line[k] = entry_load[k] ? dispatch_line : kept_line[k];
            next_row[k] = entry_load[k] ? dispatch_row : kept_row[k];
            next_map[k] = entry_load[k] ? map_parity : kept_map[k];
            next_discard[k] = ~entry_load[k] & (kept_discard[k] | (stop & (kept_map[k] == map_parity)));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= '0;
            entry_map <= '0;
            entry_discard <= '0;
            tag_row_first <= 1'b0;
            tag_map_first <= 1'b0;
        end else begin
            entry_valid <= next_valid;
            entry_map <= next_map;
            entry_discard <= next_discard;
            tag_row_first <= (next_line[0] == 6'd0);
            tag_map_first <= (next_line[0] == 6'd0) & (next_row[0] == 7'd0);
        end
    end

    // Move the list's lines and rows only on a pop or a push
    logic entry_clk;

    clock_gate u_entry_gate (
        .clk(clk),
        .enable(pixel_done || issue_open),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < DEPTH; k++) begin
                entry_line[k] <= 6'd0;
                entry_row[k] <= 7'd0;
            end
        end else begin
            for (int k = 0; k < DEPTH; k++) begin
                entry_line[k] <= next_line[k];
                entry_row[k] <= next_row[k];
            end
        end
    end

    assign tag_valid = entry_valid[0];
    assign tag_line = entry_line[0];
    assign tag_corr = entry_line[0][1:0];
    assign tag_discard = entry_discard[0];

    // Load the job output registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid <= 4'd0;
        end else begin
            for (int c = 0; c < 4; c++) begin
                if (issue_to[c]) begin
                    job_valid[c] <= 1'b1;
                end else if (job_ready[c]) begin
                    job_valid[c] <= 1'b0;
                end
            end
        end
    end

    for (genvar c = 0; c < 4; c++) begin : g_job
        logic gated_clk;

        clock_gate u_gate (
            .clk(clk),
            .enable(issue_open && (target == 2'(c))),
            .test_enable(scan_en),
            .gated_clk(gated_clk)
        );

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                job_line[c] <= '0;
                job_slot_above[c] <= '0;
                job_slot_centre[c] <= '0;
                job_slot_below[c] <= '0;
                job_energy_min[c] <= '0;
            end else if (issue_to[c]) begin
                job_line[c] <= dispatch_line;
                job_slot_above[c] <= row_above;
                job_slot_centre[c] <= row_centre;
                job_slot_below[c] <= row_below;
                job_energy_min[c] <= energy_min;
            end
        end
    end

    // Report status and the drain
    assign status_row = dispatch_row;
    assign status_busy = entry_valid[0] | (dispatch_state == ISSUE);
    assign drain_done = (dispatch_state == IDLE) & ~map_queued & ~entry_valid[0];

    // Slots
    for (genvar s = 0; s < 8; s++) begin : g_slot
        p26_take_slot: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == FREE && row_begin && wr_slot == 3'(s)
            |=> slot_state[s] == WRITING);
        c26_take_slot: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == FREE && row_begin && wr_slot == 3'(s)
            ##1 slot_state[s] == WRITING);

        p27_stay_free: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == FREE && !(row_begin && wr_slot == 3'(s))
            |=> slot_state[s] == FREE);
        c27_stay_free: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == FREE && ~(row_begin && wr_slot == 3'(s))
            ##1 slot_state[s] == FREE);

        p28_row_complete: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && row_complete && wr_slot == 3'(s)
            |=> slot_state[s] == COMPLETE);
        c28_row_complete: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && row_complete && wr_slot == 3'(s)
            ##1 slot_state[s] == COMPLETE);

        p29_writing_abandoned: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && map_abandon
            |=> slot_state[s] == FREE);
        c29_writing_abandoned: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && map_abandon
            ##1 slot_state[s] == FREE);

        p30_writing: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && !(row_complete && wr_slot == 3'(s)) && !map_abandon && !ring_clear
            |=> slot_state[s] == WRITING);
        c30_writing: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == WRITING && ~(row_complete && wr_slot == 3'(s)) && ~map_abandon && ~ring_clear
            ##1 slot_state[s] == WRITING);

        p31_release: assert property (@(posedge clk) disable iff (!rst_n)
            slot_release[s]
            |=> slot_state[s] == FREE && !slot_passed[s]);
        c31_release: cover property (@(posedge clk) disable iff (!rst_n)
            slot_release[s]
            ##1 slot_state[s] == FREE && ~slot_passed[s]);

        p32_complete_held: assert property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == COMPLETE && !slot_release[s] && !ring_clear
            |=> slot_state[s] == COMPLETE);
        c32_complete_held: cover property (@(posedge clk) disable iff (!rst_n)
            slot_state[s] == COMPLETE && slot_passed[s] && ~slot_release[s] && ~ring_clear
            ##1 slot_state[s] == COMPLETE);

        p33_ring_clear: assert property (@(posedge clk) disable iff (!rst_n)
            ring_clear
            |=> slot_state[s] == FREE && slot_count[s] == 8'd0 && !slot_passed[s]);
        c33_ring_clear: cover property (@(posedge clk) disable iff (!rst_n)
            ring_clear && slot_state[s] == COMPLETE
            ##1 slot_state[s] == FREE && slot_count[s] == 8'd0 && ~slot_passed[s]);

        p34_count: assert property (@(posedge clk) disable iff (!rst_n)
            !ring_clear
            |=> slot_count[s] == $past(slot_count[s]) + ($past(slot_up[s]) ? 8'd64 : 8'd0)
                - ($past(slot_down[s]) ? 8'd1 : 8'd0));
        c34_count: cover property (@(posedge clk) disable iff (!rst_n)
            ~ring_clear && slot_up[s] && slot_down[s]);

        p35_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
            slot_count[s] <= 8'd192);
        c35_no_overflow: cover property (@(posedge clk) disable iff (!rst_n)
            slot_up[s] && slot_count[s] != 8'd0);

        p36_no_underflow: assert property (@(posedge clk) disable iff (!rst_n)
            slot_down[s] |-> slot_count[s] != 8'd0);
        c36_no_underflow: cover property (@(posedge clk) disable iff (!rst_n)
            slot_down[s] && slot_count[s] == 8'd1);

        p37_referred_complete: assert property (@(posedge clk) disable iff (!rst_n)
            slot_count[s] != 8'd0 |-> slot_state[s] == COMPLETE);
        c37_referred_complete: cover property (@(posedge clk) disable iff (!rst_n)
            slot_count[s] != 8'd0);
    end

    p38_pass_row: assert property (@(posedge clk) disable iff (!rst_n)
        row_start && dispatch_row >= 7'd2
        |=> slot_passed[$past(row_centre) - 3'd2]);
    c38_pass_row: cover property (@(posedge clk) disable iff (!rst_n)
        row_start && dispatch_row >= 7'd2 && slot_count[row_centre - 3'd2] == 8'd0);

    p39_pass_map_end: assert property (@(posedge clk) disable iff (!rst_n)
        finish |=> slot_passed[6] && slot_passed[7]);
    c39_pass_map_end: cover property (@(posedge clk) disable iff (!rst_n)
        finish ##1 slot_passed[6] && slot_passed[7]);

    p40_write_safe: assert property (@(posedge clk) disable iff (!rst_n)
        wr_en |-> slot_state[wr_slot] != COMPLETE && slot_count[wr_slot] == 8'd0);
    c40_write_safe: cover property (@(posedge clk) disable iff (!rst_n)
        wr_en && row_complete);

    p41_begin_free: assert property (@(posedge clk) disable iff (!rst_n)
        row_begin |-> slot_state[wr_slot] == FREE);
    c41_begin_free: cover property (@(posedge clk) disable iff (!rst_n)
        row_begin);

    // Dispatcher
    p42_map_taken: assert property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == IDLE && map_begin
        |=> dispatch_state == WAIT_ROW && dispatch_row == 7'd0 && dispatch_line == 6'd0);
    c42_map_taken: cover property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == IDLE && map_begin
        ##1 dispatch_state == WAIT_ROW && dispatch_row == 7'd0 && dispatch_line == 6'd0);

    p43_row_start: assert property (@(posedge clk) disable iff (!rst_n)
        row_start
        |=> dispatch_state == ISSUE && dispatch_line == 6'd0 && $stable(dispatch_row));
    c43_row_start: cover property (@(posedge clk) disable iff (!rst_n)
        row_start
        ##1 dispatch_state == ISSUE && dispatch_line == 6'd0);

    p44_row_waits: assert property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == WAIT_ROW && !stop && !row_start
        |=> dispatch_state == WAIT_ROW && $stable(dispatch_row));
    c44_row_waits: cover property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == WAIT_ROW && ~stop && ~row_start
        ##1 dispatch_state == WAIT_ROW);

    p45_issue: assert property (@(posedge clk) disable iff (!rst_n)
        issue && dispatch_line != 6'd63
        |=> dispatch_state == ISSUE && dispatch_line == $past(dispatch_line) + 6'd1);
    c45_issue: cover property (@(posedge clk) disable iff (!rst_n)
        issue && dispatch_line != 6'd63
        ##1 dispatch_state == ISSUE);

    p46_row_done: assert property (@(posedge clk) disable iff (!rst_n)
        issue && dispatch_line == 6'd63 && dispatch_row != 7'd127
        |=> dispatch_state == WAIT_ROW && dispatch_row == $past(dispatch_row) + 7'd1 && dispatch_line == 6'd0);
    c46_row_done: cover property (@(posedge clk) disable iff (!rst_n)
        issue && dispatch_line == 6'd63 && dispatch_row != 7'd127
        ##1 dispatch_state == WAIT_ROW && dispatch_line == 6'd0);

    p47_map_next: assert property (@(posedge clk) disable iff (!rst_n)
        finish && (take_queued || map_begin)
        |=> dispatch_state == WAIT_ROW && dispatch_row == 7'd0 && !map_queued);
    c47_map_next: cover property (@(posedge clk) disable iff (!rst_n)
        finish && (take_queued || map_begin)
        ##1 dispatch_state == WAIT_ROW && dispatch_row == 7'd0 && ~map_queued);

    p48_map_last: assert property (@(posedge clk) disable iff (!rst_n)
        finish && !take_queued && !map_begin
        |=> dispatch_state == IDLE && !map_queued);
    c48_map_last: cover property (@(posedge clk) disable iff (!rst_n)
        finish && ~take_queued && ~map_begin
        ##1 dispatch_state == IDLE && ~map_queued);

    p49_issue_waits: assert property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == ISSUE && !stop && !issue
        |=> dispatch_state == ISSUE && $stable(dispatch_line));
    c49_issue_waits: cover property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == ISSUE && ~stop && ~issue
        ##1 dispatch_state == ISSUE);

    p50_stop: assert property (@(posedge clk) disable iff (!rst_n)
        stop |=> dispatch_state == IDLE);
    c50_stop: cover property (@(posedge clk) disable iff (!rst_n)
        stop ##1 dispatch_state == IDLE);

    p51_queued_abandoned: assert property (@(posedge clk) disable iff (!rst_n)
        map_queued && map_abandon && !finish |=> !map_queued && dispatch_state != IDLE);
    c51_queued_abandoned: cover property (@(posedge clk) disable iff (!rst_n)
        map_queued && map_abandon && ~finish ##1 ~map_queued && dispatch_state != IDLE);

    p52_queue: assert property (@(posedge clk) disable iff (!rst_n)
        dispatch_state != IDLE && map_begin && !finish |=> map_queued);
    c52_queue: cover property (@(posedge clk) disable iff (!rst_n)
        dispatch_state != IDLE && map_begin && ~finish ##1 map_queued);

    p53_one_queued: assert property (@(posedge clk) disable iff (!rst_n)
        map_begin |-> !map_queued);
    c53_one_queued: cover property (@(posedge clk) disable iff (!rst_n)
        map_begin && dispatch_state != IDLE);

    p54_idle_unqueued: assert property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == IDLE |-> !map_queued);
    c54_idle_unqueued: cover property (@(posedge clk) disable iff (!rst_n)
        dispatch_state == IDLE);

    p55_rows_present: assert property (@(posedge clk) disable iff (!rst_n)
        issue |-> slot_usable[row_above] && slot_usable[row_centre] && slot_usable[row_below]);
    c55_rows_present: cover property (@(posedge clk) disable iff (!rst_n)
        issue && dispatch_row == 7'd127);

    // Jobs
    for (genvar c = 0; c < 4; c++) begin : g_corr
        p56_job: assert property (@(posedge clk) disable iff (!rst_n)
            issue && target == 2'(c)
            |=> job_valid[c] && job_line[c] == $past(dispatch_line) && job_slot_above[c] == $past(row_above)
                && job_slot_centre[c] == $past(row_centre) && job_slot_below[c] == $past(row_below)
                && job_energy_min[c] == $past(energy_min));
        c56_job: cover property (@(posedge clk) disable iff (!rst_n)
            issue && target == 2'(c)
            ##1 job_valid[c]);

        p57_job_held: assert property (@(posedge clk) disable iff (!rst_n)
            job_valid[c] && !job_ready[c]
            |=> job_valid[c] && $stable(job_line[c]) && $stable(job_slot_above[c]) && $stable(job_slot_centre[c])
                && $stable(job_slot_below[c]) && $stable(job_energy_min[c]));
        c57_job_held: cover property (@(posedge clk) disable iff (!rst_n)
            job_valid[c] && ~job_ready[c]
            ##1 job_valid[c]);

        p58_job_moves: assert property (@(posedge clk) disable iff (!rst_n)
            job_valid[c] && job_ready[c]
            |=> !job_valid[c]);
        c58_job_moves: cover property (@(posedge clk) disable iff (!rst_n)
            job_valid[c] && job_ready[c]
            ##1 ~job_valid[c]);

        p59_job_kept: assert property (@(posedge clk) disable iff (!rst_n)
            issue && target == 2'(c) |-> !job_valid[c]);
        c59_job_kept: cover property (@(posedge clk) disable iff (!rst_n)
            job_valid[c] && job_ready[c] ##1 issue && target == 2'(c));

        p60_reset_job: assert property (@(posedge clk)
            !rst_n |=> !job_valid[c]);
        c60_reset_job: cover property (@(posedge clk)
            ~rst_n ##1 ~job_valid[c] && rst_n);
    end

    // In-flight list
    p61_first_pixel: assert property (@(posedge clk) disable iff (!rst_n)
        issue && !tag_valid
        |=> tag_valid && tag_line == $past(dispatch_line) && tag_row == $past(dispatch_row) && !tag_discard);
    c61_first_pixel: cover property (@(posedge clk) disable iff (!rst_n)
        issue && ~tag_valid
        ##1 tag_valid && ~tag_discard);

    p62_done_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
        pixel_done |-> tag_valid);
    c62_done_in_flight: cover property (@(posedge clk) disable iff (!rst_n)
        pixel_done);

    p63_order: assert property (@(posedge clk) disable iff (!rst_n)
        pixel_done && entry_valid[1]
        |=> tag_valid
            && (tag_map_first
                || (tag_row == $past(tag_row) && $past(tag_line) != 6'd63 && tag_line == $past(tag_line) + 6'd1)
                || (tag_row == $past(tag_row) + 7'd1 && $past(tag_line) == 6'd63 && tag_line == 6'd0)));
    c63_order: cover property (@(posedge clk) disable iff (!rst_n)
        pixel_done && entry_valid[1] && tag_line == 6'd63
        ##1 tag_valid && tag_line == 6'd0);

    p64_list_empty: assert property (@(posedge clk) disable iff (!rst_n)
        pixel_done && !entry_valid[1] && !issue |=> !tag_valid);
    c64_list_empty: cover property (@(posedge clk) disable iff (!rst_n)
        pixel_done && ~entry_valid[1] && ~issue ##1 ~tag_valid);

    for (genvar k = 0; k < DEPTH; k++) begin : g_entry
        p65_mark_discard: assert property (@(posedge clk) disable iff (!rst_n)
            stop |=> !(entry_valid[k] && entry_map[k] == map_parity) || entry_discard[k]);
        c65_mark_discard: cover property (@(posedge clk) disable iff (!rst_n)
            stop ##1 entry_valid[k] && entry_discard[k]);

        p66_keep_earlier: assert property (@(posedge clk) disable iff (!rst_n)
            entry_valid[k] && entry_discard[k] |-> entry_map[k] == map_parity);
        c66_keep_earlier: cover property (@(posedge clk) disable iff (!rst_n)
            entry_valid[k] && ~entry_discard[k] && entry_map[k] != map_parity);
    end

    p67_clear_empty: assert property (@(posedge clk) disable iff (!rst_n)
        ring_clear |-> dispatch_state == IDLE && !map_queued && !tag_valid);
    c67_clear_empty: cover property (@(posedge clk) disable iff (!rst_n)
        ring_clear);

endmodule
