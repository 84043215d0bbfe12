// Port properties of the mapper and its partitions

`timescale 1ns / 1ps

module mapper_port_properties (
    input  logic        core_clk,
    input  logic        ctrl_clk,
    input  logic        core_rst_n,
    input  logic        ctrl_rst_n,
    input  logic        test_mode,
    input  logic        in_valid,
    input  logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_mark,
    input  logic        out_valid,
    input  logic        out_ready,
    input  logic [31:0] out_data,
    input  logic        reg_req,
    input  logic        reg_ack,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    input  logic [31:0] reg_rdata
);

    // Check the estimator's handshake
    p21_no_beat_in_reset: assert property (@(posedge core_clk)
        !core_rst_n |=> !in_ready);

    p25_beat_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
        in_valid && !in_ready |=> in_valid && $stable(in_data) && $stable(in_mark));

    // Check the scan converter's handshake
    h1_pixel_held: assert property (@(posedge core_clk) disable iff (!core_rst_n)
        out_valid && !out_ready |=> out_valid && $stable(out_data));

    h2_no_pixel_in_reset: assert property (@(posedge core_clk)
        !core_rst_n |=> !out_valid);

    // Check that both ports stay quiet after a core reset
    // The synchronizer releases at the second edge after core_rst_n rises, and neither port
    // may move before the edge after that. Test mode bypasses the synchronizer.
    logic functional_reset;
    assign functional_reset = !core_rst_n && !test_mode;

    core_release_quiet: assert property (@(posedge core_clk)
        $fell(functional_reset) || $past($fell(functional_reset))
        || $past($fell(functional_reset), 2)
        |-> !in_ready && !out_valid);

    // Check the control port phase by phase
    // H8 and H9 take reg_req at the edge where reg_ack rose, because the controller may drop
    // the request within that cycle.
    h8_access_held: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        reg_req && !reg_ack |=> reg_ack || reg_req && $stable(reg_write) && $stable(reg_addr)
                                           && $stable(reg_wdata));

    h9_ack_after_req: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        $rose(reg_ack) |-> $past(reg_req));

    h10_ack_until_release: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        reg_req && reg_ack |=> reg_ack);

    h11_read_data_held: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        reg_ack && $past(reg_ack) |-> $stable(reg_rdata));

    h12_ack_falls_after_req: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        $fell(reg_ack) |-> !reg_req);

    h14_req_after_ack: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        $rose(reg_req) |-> !reg_ack);

    h15_no_ack_in_reset: assert property (@(posedge ctrl_clk)
        !ctrl_rst_n |=> !reg_ack);

    // Check the acknowledge against the core reset
    ack_needs_core: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        $rose(reg_ack) |-> $past(core_rst_n));

    // Bound phase 4
    // H13 is bounded at four ctrl_clk cycles after the fall of reg_req, the length of a whole
    // access, because Verilator runs no s_eventually.
    int unsigned release_cycles;

    always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
        if (!ctrl_rst_n)
            release_cycles <= 0;
        else if (!reg_req && reg_ack)
            release_cycles <= release_cycles + 1;
        else
            release_cycles <= 0;
    end

    h13_ack_falls: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        release_cycles <= 4);

endmodule

module correlator_port_properties (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        job_valid,
    input  logic        job_ready,
    input  logic [5:0]  job_line,
    input  logic [2:0]  job_slot_above,
    input  logic [2:0]  job_slot_centre,
    input  logic [2:0]  job_slot_below,
    input  logic [15:0] job_energy_min,
    input  logic        rd_req_valid,
    input  logic        rd_req_ready,
    input  logic [3:0]  rd_req_bank,
    input  logic [7:0]  rd_req_addr,
    input  logic        rd_data_valid,
    input  logic        res_valid,
    input  logic        res_ready,
    input  logic [31:0] res_data
);

    // Check the job port
    p57_job_held: assert property (@(posedge clk) disable iff (!rst_n)
        job_valid && !job_ready |=> job_valid && $stable(job_line) && $stable(job_slot_above)
                                    && $stable(job_slot_centre) && $stable(job_slot_below)
                                    && $stable(job_energy_min));

    h7_no_job_in_reset: assert property (@(posedge clk)
        !rst_n |=> !job_ready);

    // Check the read request port
    h3_request_held: assert property (@(posedge clk) disable iff (!rst_n)
        rd_req_valid && !rd_req_ready |=> rd_req_valid && $stable(rd_req_bank)
                                          && $stable(rd_req_addr));

    h4_no_request_in_reset: assert property (@(posedge clk)
        !rst_n |=> !rd_req_ready);

    // Check the result port
    h5_result_held: assert property (@(posedge clk) disable iff (!rst_n)
        res_valid && !res_ready |=> res_valid && $stable(res_data));

    h6_no_result_in_reset: assert property (@(posedge clk)
        !rst_n |=> !res_ready);

    // Check that the pins stay quiet after a reset
    // Both ends release through two-flop synchronizers of the raw reset, so nothing may move
    // at the pins before the third edge after rst_n rises. Test mode bypasses them.
    logic functional_reset;
    assign functional_reset = !rst_n && !test_mode;

    release_quiet: assert property (@(posedge clk)
        $fell(functional_reset) || $past($fell(functional_reset))
        || $past($fell(functional_reset), 2)
        |-> !job_valid && !job_ready && !rd_req_valid && !rd_req_ready && !res_valid
            && !res_ready);

    // Count transfers since reset
    longint unsigned jobs_taken;
    longint unsigned requests_taken;
    longint unsigned words_returned;
    longint unsigned beats_taken;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            jobs_taken <= 0;
            requests_taken <= 0;
            words_returned <= 0;
            beats_taken <= 0;
        end else begin
            jobs_taken <= jobs_taken + longint'(job_valid && job_ready);
            requests_taken <= requests_taken + longint'(rd_req_valid && rd_req_ready);
            words_returned <= words_returned + longint'(rd_data_valid);
            beats_taken <= beats_taken + longint'(res_valid && res_ready);
        end
    end

    // Match every word to a request
    word_per_request: assert property (@(posedge clk) disable iff (!rst_n)
        rd_data_valid |-> words_returned < requests_taken);

    // Allow eight result beats for each job
    beats_per_job: assert property (@(posedge clk) disable iff (!rst_n)
        res_valid && res_ready |-> beats_taken < 8 * jobs_taken);

endmodule

bind swe_mapper mapper_port_properties u_port_properties (
    .core_clk   (core_clk),
    .ctrl_clk   (ctrl_clk),
    .core_rst_n (core_rst_n),
    .ctrl_rst_n (ctrl_rst_n),
    .test_mode  (test_mode),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_mark    (in_mark),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata)
);

bind swe_correlator correlator_port_properties u_port_properties (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_line        (job_line),
    .job_slot_above  (job_slot_above),
    .job_slot_centre (job_slot_centre),
    .job_slot_below  (job_slot_below),
    .job_energy_min  (job_energy_min),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (rd_req_ready),
    .rd_req_bank     (rd_req_bank),
    .rd_req_addr     (rd_req_addr),
    .rd_data_valid   (rd_data_valid),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data)
);
