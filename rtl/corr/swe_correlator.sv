// Correlator partition
module swe_correlator #(
    parameter int LAG_LANES = swe_pkg::LAG_LANES,
    localparam int PASSES = 16 / LAG_LANES,
    localparam int PASS_BITS = (PASSES > 1) ? $clog2(PASSES) : 1
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        job_valid,
    output logic        job_ready,
    input  logic [5:0]  job_line,
    input  logic [2:0]  job_slot_above,
    input  logic [2:0]  job_slot_centre,
    input  logic [2:0]  job_slot_below,
    input  logic [15:0] job_energy_min,

    output logic        rd_req_valid,
    input  logic        rd_req_ready,
    output logic [3:0]  rd_req_bank,
    output logic [7:0]  rd_req_addr,
    input  logic        rd_data_valid,
    input  logic [63:0] rd_data,

    output logic        res_valid,
    input  logic        res_ready,
    output logic [31:0] res_data,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    logic reset_n;

    // Job skid buffer
    logic        job_queued;
    logic        job_take;
    logic [30:0] job_word;

    // Buffers and schedule
    logic [5:0]             pixel_line;
    logic [15:0]            pixel_energy_min;
    logic                   x_consumed;
    logic                   x_release;
    logic [2:0]             x_rotate;
    logic                   y_copy;
    logic                   y_rotate;
    logic [2:0]             x_ready;
    logic                   load_full;
    logic [2:0][11:0]       x_head;
    logic [31:0][11:0]      y_window;

    logic                   mac_valid;
    logic [PASS_BITS-1:0]   mac_pass;
    logic [1:0]             mac_row;
    logic                   mac_clear;
    logic                   mac_rotate;
    logic                   square_valid;
    logic                   square_from_x;
    logic [1:0]             square_row;
    logic                   square_first;
    logic                   square_first_row;
    logic [4:0]             square_index;

    // Sums and snapshot
    logic [15:0][28:0]      lag_sums;
    logic [27:0]            energy_x;
    logic [28:0]            energy_total;
    logic [15:0][27:0]      energy_lag;
    logic                   snap_load;
    logic [2:0]             snap_offset;
    logic                   snapshot_free;

    // Back end
    logic                   normalize_idle;
    logic                   normalize_start;
    logic signed [3:0]      peak_lag;
    logic [2:0][21:0]       window_correlation;
    logic [2:0][19:0]       window_energy;
    logic [19:0]            reduced_x;
    logic                   first_offset;
    logic                   out_of_map;
    logic                   low_energy;
    logic                   end_lag;
    logic                   beat_valid;
    logic [31:0]            beat_data;
    logic                   beat_accept;

    // Reset, bypassed in scan
    reset_sync u_reset_sync (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(reset_n)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 2'b00;

    skid_buffer #(
        .WIDTH(31)
    ) u_job_buffer (
        .clk(clk),
        .rst_n(reset_n),
        .in_valid(job_valid),
        .in_ready(job_ready),
        .in_data({job_line, job_slot_above, job_slot_centre, job_slot_below, job_energy_min}),
        .out_valid(job_queued),
        .out_ready(job_take),
        .out_data(job_word)
    );

    corr_read_sequencer u_read_sequencer (
        .clk(clk),
        .rst_n(reset_n),
        .job_valid(job_queued),
        .job_take(job_take),
        .job_line(job_word[30:25]),
        .job_slot_above(job_word[24:22]),
        .job_slot_centre(job_word[21:19]),
        .job_slot_below(job_word[18:16]),
        .job_energy_min(job_word[15:0]),
        .pixel_line(pixel_line),
        .pixel_energy_min(pixel_energy_min),
        .x_release(x_release),
        .load_release(y_copy),
        .rd_req_valid(rd_req_valid),
        .rd_req_ready(rd_req_ready),
        .rd_req_bank(rd_req_bank),
        .rd_req_addr(rd_req_addr)
    );

    corr_sample_store u_sample_store (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .x_consumed(x_consumed),
        .x_rotate(x_rotate),
        .y_copy(y_copy),
        .y_rotate(y_rotate),
        .x_ready(x_ready),
        .load_full(load_full),
        .x_head(x_head),
        .y_window(y_window)
    );

    corr_accumulate_control #(
        .LAG_LANES(LAG_LANES)
    ) u_control (
        .clk(clk),
        .rst_n(reset_n),
        .x_ready(x_ready),
        .load_full(load_full),
        .snapshot_free(snapshot_free),
        .x_consumed(x_consumed),
        .x_release(x_release),
        .x_rotate(x_rotate),
        .y_copy(y_copy),
        .y_rotate(y_rotate),
        .mac_valid(mac_valid),
        .mac_pass(mac_pass),
        .mac_row(mac_row),
        .mac_clear(mac_clear),
        .mac_rotate(mac_rotate),
        .square_valid(square_valid),
        .square_from_x(square_from_x),
        .square_row(square_row),
        .square_first(square_first),
        .square_first_row(square_first_row),
        .square_index(square_index),
        .snap_load(snap_load),
        .snap_offset(snap_offset)
    );

    corr_mac_array #(
        .LAG_LANES(LAG_LANES)
    ) u_mac_array (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .x_head(x_head),
        .y_window(y_window),
        .mac_valid(mac_valid),
        .mac_pass(mac_pass),
        .mac_row(mac_row),
        .mac_clear(mac_clear),
        .mac_rotate(mac_rotate),
        .lag_sums(lag_sums)
    );

    corr_energy u_energy (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .x_head(x_head),
        .y_head(y_window[0]),
        .square_valid(square_valid),
        .square_from_x(square_from_x),
        .square_row(square_row),
        .square_first(square_first),
        .square_first_row(square_first_row),
        .square_index(square_index),
        .energy_x(energy_x),
        .energy_total(energy_total),
        .energy_lag(energy_lag)
    );

    corr_peak_search u_peak_search (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .snap_load(snap_load),
        .lag_sums(lag_sums),
        .energy_lag(energy_lag),
        .energy_total(energy_total),
        .energy_x(energy_x),
        .snap_offset(snap_offset),
        .snap_line(pixel_line),
        .snap_energy_min(pixel_energy_min),
        .snapshot_free(snapshot_free),
        .normalize_idle(normalize_idle),
        .normalize_start(normalize_start),
        .peak_lag(peak_lag),
        .window_correlation(window_correlation),
        .window_energy(window_energy),
        .reduced_x(reduced_x),
        .first_offset(first_offset),
        .out_of_map(out_of_map),
        .low_energy(low_energy),
        .end_lag(end_lag)
    );

    corr_normalize u_normalize (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .start(normalize_start),
        .peak_lag(peak_lag),
        .window_correlation(window_correlation),
        .window_energy(window_energy),
        .reduced_x(reduced_x),
        .first_offset(first_offset),
        .out_of_map(out_of_map),
        .low_energy(low_energy),
        .end_lag(end_lag),
        .idle(normalize_idle),
        .beat_valid(beat_valid),
        .beat_data(beat_data),
        .beat_accept(beat_accept)
    );

    // Result register at the pin; it takes ready straight from the pin
    assign beat_accept = beat_valid && (!res_valid || res_ready);

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            res_valid <= 1'b0;
        end else if (beat_accept) begin
            res_valid <= 1'b1;
        end else if (res_ready) begin
            res_valid <= 1'b0;
        end
    end

    // Open the result word's gate for the whole beat and keep the accept behind it. The
    // accept takes res_ready from the pin, which must not reach a gate's enable.
    logic result_clk;

    clock_gate u_result_gate (
        .clk(clk),
        .enable(beat_valid),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk or negedge reset_n) begin
        if (!reset_n) begin
            res_data <= 32'd0;
        end else if (beat_accept) begin
            res_data <= beat_data;
        end
    end

    // Sender rules: valid holds until taken, and data holds with it
    assert property (@(posedge clk) disable iff (!reset_n)
                     rd_req_valid && !rd_req_ready |=> rd_req_valid && $stable({rd_req_bank, rd_req_addr}));
    assert property (@(posedge clk) disable iff (!reset_n)
                     res_valid && !res_ready |=> res_valid && $stable(res_data));

endmodule
