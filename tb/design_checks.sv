// Design intent checks

`timescale 1ns / 1ps

// Dispatcher gates
module dispatcher_gate_check (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] dispatch_state,
    input logic [1:0] target,
    input logic [3:0] job_valid,
    input logic       list_full,
    input logic       pixel_done,
    input logic [3:0] job_enable,
    input logic       entry_enable
);

    localparam logic [1:0] ISSUE = 2'd2;

    logic issue_ready;

    // An issue can only be taken while issuing into an empty job register with room in the list
    assign issue_ready = (dispatch_state == ISSUE) && !job_valid[target] && !list_full;

    for (genvar c = 0; c < 4; c++) begin : g_corr
        d1_job_gate_opens_on_room: assert property (@(posedge clk) disable iff (!rst_n)
            job_enable[c] |-> issue_ready && (target == 2'(c)))
            else $error("job gate %0d opens with no job to take in %m", c);
    end

    d2_entry_gate_opens_on_move: assert property (@(posedge clk) disable iff (!rst_n)
        entry_enable |-> pixel_done || issue_ready)
        else $error("in-flight list gate opens with no pop or push in %m");

endmodule

// Divider steps
module divider_check (
    input logic        clk,
    input logic        rst_n,
    input logic        start,
    input logic        check,
    input logic        busy,
    input logic [20:0] remainder,
    input logic [14:0] quotient
);

    // The first cycle of a division only decides saturation, and the registers keep their
    // values from the last step until the next start. Compare with case equality, because
    // both start unknown.
    d3_quotient_holds: assert property (@(posedge clk) disable iff (!rst_n)
        !start && (check || !busy) |=> quotient === $past(quotient))
        else $error("quotient moves outside a division step in %m");

    d4_remainder_holds: assert property (@(posedge clk) disable iff (!rst_n)
        !start && (check || !busy) |=> remainder === $past(remainder))
        else $error("remainder moves outside a division step in %m");

endmodule

// Normalizer sequence
module normalize_check (
    input logic        clk,
    input logic        rst_n,
    input logic [3:0]  state,
    input logic        root_start,
    input logic [16:0] numerator,
    input logic [17:0] denominator
);

    localparam logic [3:0] ROOT_X = 4'd1;
    localparam logic [3:0] ROOT_Y = 4'd3;
    localparam logic [3:0] DIVIDE = 4'd6;
    localparam logic [3:0] CURVE = 4'd7;

    // Every square root started is waited for, either at once or after the divide beside it
    d5_root_is_used: assert property (@(posedge clk) disable iff (!rst_n)
        root_start |=> (state == ROOT_X) || (state == ROOT_Y) || (state == DIVIDE))
        else $error("square root started with no state to take it in %m");

    d6_curve_terms_hold: assert property (@(posedge clk) disable iff (!rst_n)
        state != CURVE |=> numerator === $past(numerator) && denominator === $past(denominator))
        else $error("curve terms change outside CURVE in %m");

endmodule

// Accumulation schedule
module accumulate_check #(
    parameter int CYCLE_BITS = 6
) (
    input logic       clk,
    input logic       rst_n,
    input logic [1:0] state,
    input logic [5:0] energy_count,
    input logic [CYCLE_BITS-1:0] cycle,
    input logic [2:0] x_ready,
    input logic       energy_stall
);

    localparam logic [1:0] ENERGY = 2'd1;
    localparam logic [1:0] ROW = 2'd3;

    d7_cycle_within_row: assert property (@(posedge clk) disable iff (!rst_n)
        state != ROW |-> cycle === '0)
        else $error("row cycle %0d held outside a row in %m", cycle);

    d8_energy_waits_for_own_row: assert property (@(posedge clk) disable iff (!rst_n)
        (state == ENERGY) && (energy_count[3:0] == 4'd0) |-> energy_stall == !x_ready[energy_count[5:4]])
        else $error("energy row %0d waits on another row's x words in %m", energy_count[5:4]);

    // The coverage exclusion of the energy stall rests on this: a request loses its bank at
    // most three times in a row, so each row of x words is in before the squarer needs it.
    d9_squarer_never_waits: assert property (@(posedge clk) disable iff (!rst_n)
        state == ENERGY |-> !energy_stall)
        else $error("squarer waits for x row %0d in %m", energy_count[5:4]);

endmodule

// Peak search sequence
module peak_search_check (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] state,
    input logic       normalize_idle
);

    localparam logic [2:0] WINDOW_WAIT = 3'd3;
    localparam logic [2:0] FINISH = 3'd5;

    d10_state_defined: assert property (@(posedge clk) disable iff (!rst_n)
        state <= FINISH)
        else $error("search state %0d is undefined in %m", state);

    d11_window_waits: assert property (@(posedge clk) disable iff (!rst_n)
        (state == WINDOW_WAIT) && !normalize_idle |=> state == WINDOW_WAIT)
        else $error("search leaves WINDOW_WAIT while the normalizer is busy in %m");

endmodule

// Dispatcher
bind job_dispatcher dispatcher_gate_check u_gate_intent_check (
    .clk(clk),
    .rst_n(rst_n),
    .dispatch_state(dispatch_state),
    .target(target),
    .job_valid(job_valid),
    .list_full(entry_valid[DEPTH-1]),
    .pixel_done(pixel_done),
    .job_enable({g_job[3].u_gate.enable, g_job[2].u_gate.enable, g_job[1].u_gate.enable, g_job[0].u_gate.enable}),
    .entry_enable(u_entry_gate.enable)
);

// Divider
bind corr_divider divider_check u_step_check (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .check(check),
    .busy(busy),
    .remainder(remainder),
    .quotient(quotient)
);

// Normalizer
bind corr_normalize normalize_check u_sequence_check (
    .clk(clk),
    .rst_n(rst_n),
    .state(state),
    .root_start(root_start),
    .numerator(numerator),
    .denominator(denominator)
);

// Accumulation control
bind corr_accumulate_control accumulate_check #(.CYCLE_BITS(CYCLE_BITS)) u_schedule_check (
    .clk(clk),
    .rst_n(rst_n),
    .state(state),
    .energy_count(energy_count),
    .cycle(cycle),
    .x_ready(x_ready),
    .energy_stall(energy_stall)
);

// Peak search
bind corr_peak_search peak_search_check u_sequence_check (
    .clk(clk),
    .rst_n(rst_n),
    .state(state),
    .normalize_idle(normalize_idle)
);
