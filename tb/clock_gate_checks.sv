// Clock gate checks

`timescale 1ns / 1ps

// A gate opens for every load of the registers behind it
module clock_gate_load_check #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic [WIDTH-1:0] load,
    input logic [WIDTH-1:0] enable
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_gate
        g1_open_on_load: assert property (@(posedge clk) disable iff (!rst_n)
            load[index] |-> enable[index])
            else $error("gate %0d is closed on a load in %m", index);
    end

endmodule

// A gate opens exactly on the load of the registers behind it
module clock_gate_exact_check #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic [WIDTH-1:0] load,
    input logic [WIDTH-1:0] enable
);

    for (genvar index = 0; index < WIDTH; index++) begin : g_gate
        g2_exact: assert property (@(posedge clk) disable iff (!rst_n)
            enable[index] == load[index])
            else $error("gate %0d opens off its load in %m", index);
    end

endmodule

// A closed gate holds exactly what free-running registers would take
module clock_gate_hold_check #(
    parameter int WIDTH = 1
) (
    input logic             clk,
    input logic             rst_n,
    input logic             enable,
    input logic [WIDTH-1:0] held,
    input logic [WIDTH-1:0] next
);

    // Compare with case equality, because a stage that has not yet seen a search holds the
    // same unknown that a free-running one would take.
    g3_closed_holds_next: assert property (@(posedge clk) disable iff (!rst_n)
        !enable |-> held === next)
        else $error("closed gate holds a value that a free-running register would change in %m");

endmodule

// The peak search's snapshot stays closed in reset
module peak_search_reset_check (
    input logic clk,
    input logic rst_n,
    input logic snap_load
);

    g4_no_snapshot_in_reset: assert property (@(posedge clk)
        !rst_n |-> !snap_load)
        else $error("snapshot loads in reset in %m");

endmodule

// A closed crossbar port gate holds zero and its channels deliver zero
module crossbar_gate_check (
    input logic                  clk,
    input logic                  rst_n,
    input logic [3:0]            enable,
    input logic [3:0][63:0]      rd_data,
    input logic [2:0][3:0][63:0] channel_data
);

    for (genvar port = 0; port < 4; port++) begin : g_port
        g5_closed_idle: assert property (@(posedge clk) disable iff (!rst_n)
            !enable[port] |-> rd_data[port] == 64'd0 && channel_data[0][port] == 64'd0
                              && channel_data[1][port] == 64'd0 && channel_data[2][port] == 64'd0)
            else $error("port %0d gate is closed on a non-zero word in %m", port);
    end

endmodule

// Peak search stages and reset
bind corr_peak_search clock_gate_hold_check #(.WIDTH(251)) u_stage_hold_check (
    .clk(clk),
    .rst_n(rst_n),
    .enable(u_stage_gate.enable),
    .held({stage1_magnitude, stage1_negative, stage1_energy,
           stage2_power, stage2_negative, stage2_energy,
           stage3_left_high, stage3_left_low, stage3_right_high, stage3_right_low,
           stage3_left_negative, stage3_right_negative,
           stage4_left, stage4_right, stage4_left_negative, stage4_right_negative}),
    .next({coarse_magnitude, coarse[11], shifted_energy[19:8],
           power, stage1_negative, stage1_energy,
           29'(stage2_power * best_energy[11:6]), 29'(stage2_power * best_energy[5:0]),
           29'(best_power * stage2_energy[11:6]), 29'(best_power * stage2_energy[5:0]),
           stage2_negative, best_negative,
           {stage3_left_high, 6'd0} + 35'(stage3_left_low), {stage3_right_high, 6'd0} + 35'(stage3_right_low),
           stage3_left_negative, stage3_right_negative})
);

bind corr_peak_search peak_search_reset_check u_snapshot_reset_check (
    .clk(clk),
    .rst_n(rst_n),
    .snap_load(snap_load)
);

// Peak search best lag and window steps
bind corr_peak_search clock_gate_load_check #(.WIDTH(1)) u_best_load_check (
    .clk(clk),
    .rst_n(rst_n),
    .load(update && ((update_index == 4'd0) || greater)),
    .enable(u_best_gate.enable)
);

bind corr_peak_search clock_gate_exact_check #(.WIDTH(3)) u_window_exact_check (
    .clk(clk),
    .rst_n(rst_n),
    .load({(state == WINDOW) && (window_step == 2'd2), (state == WINDOW) && (window_step == 2'd1),
           (state == WINDOW) && (window_step == 2'd0)}),
    .enable({g_window[2].u_gate.enable, g_window[1].u_gate.enable, g_window[0].u_gate.enable})
);

// Energy sums
bind corr_energy clock_gate_exact_check #(.WIDTH(2)) u_energy_exact_check (
    .clk(clk),
    .rst_n(rst_n),
    .load({valid[1] && !from_x[1], valid[1] && from_x[1]}),
    .enable({u_total_gate.enable, u_x_gate.enable})
);

// Normalizer quotients
bind corr_normalize clock_gate_exact_check #(.WIDTH(3)) u_rho_exact_check (
    .clk(clk),
    .rst_n(rst_n),
    .load({(state == DIVIDE) && !divide_busy && (step == 2'd2), (state == DIVIDE) && !divide_busy && (step == 2'd1),
           (state == DIVIDE) && !divide_busy && (step == 2'd0)}),
    .enable({g_rho[2].u_gate.enable, g_rho[1].u_gate.enable, g_rho[0].u_gate.enable})
);

// Partition result word, whose gate the beat opens, so every accept falls in a beat
bind corr_normalize clock_gate_load_check #(.WIDTH(1)) u_result_load_check (
    .clk(clk),
    .rst_n(rst_n),
    .load(beat_accept),
    .enable(beat_valid)
);

// Dispatcher counts, in-flight list and job words
bind job_dispatcher clock_gate_load_check #(.WIDTH(6)) u_dispatch_load_check (
    .clk(clk),
    .rst_n(rst_n),
    .load({issue_to, pixel_done || issue, ring_clear || row_start || pixel_done}),
    .enable({g_job[3].u_gate.enable, g_job[2].u_gate.enable, g_job[1].u_gate.enable, g_job[0].u_gate.enable,
             u_entry_gate.enable, u_count_gate.enable})
);

// Writer data
bind trace_writer clock_gate_load_check #(.WIDTH(1)) u_data_load_check (
    .clk(clk),
    .rst_n(rst_n),
    .load(accept),
    .enable(u_data_gate.enable)
);

// Crossbar port data
bind window_crossbar crossbar_gate_check u_data_idle_check (
    .clk(clk),
    .rst_n(rst_n),
    .enable({g_data[3].u_gate.enable, g_data[2].u_gate.enable, g_data[1].u_gate.enable, g_data[0].u_gate.enable}),
    .rd_data(rd_data),
    .channel_data(channel_data)
);
