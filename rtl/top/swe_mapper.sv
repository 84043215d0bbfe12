// Shear-wave speed mapper
module swe_mapper (
    input  logic        core_clk,
    input  logic        ctrl_clk,
    input  logic        core_rst_n,
    input  logic        ctrl_rst_n,

    input  logic        in_valid,
    output logic        in_ready,
    input  logic [63:0] in_data,
    input  logic [7:0]  in_mark,

    output logic        out_valid,
    input  logic        out_ready,
    output logic [31:0] out_data,

    input  logic        reg_req,
    output logic        reg_ack,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic [31:0] reg_rdata,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [10:0] scan_in,
    output logic [10:0] scan_out
);

    logic              core_rst_sync_n;
    logic              ctrl_rst_sync_n;

    logic              enable;
    logic              run;
    logic [15:0]       pitch_rate;
    logic [15:0]       energy_min;
    logic [7:0]        conf_min;

    logic              wr_en;
    logic [3:0]        wr_bank;
    logic [7:0]        wr_addr;
    logic [63:0]       wr_data;

    logic              row_begin;
    logic              row_complete;
    logic              map_begin;
    logic              map_abandon;
    logic              ring_clear;
    logic [7:0]        slot_free;
    logic              drain_done;

    logic              err_row;
    logic              err_early_start;
    logic              err_outside_map;
    logic              err_start_row;
    logic              status_discarding;
    logic              status_draining;
    logic [6:0]        status_row;
    logic              status_busy;

    logic [3:0]        job_valid;
    logic [3:0]        job_ready;
    logic [3:0][5:0]   job_line;
    logic [3:0][2:0]   job_slot_above;
    logic [3:0][2:0]   job_slot_centre;
    logic [3:0][2:0]   job_slot_below;
    logic [3:0][15:0]  job_energy_min;

    logic [3:0]        rd_req_valid;
    logic [3:0]        rd_req_ready;
    logic [3:0][3:0]   rd_req_bank;
    logic [3:0][7:0]   rd_req_addr;
    logic [3:0]        rd_data_valid;
    logic [3:0][63:0]  rd_data;

    logic [3:0]        res_valid;
    logic [3:0]        res_ready;
    logic [3:0][31:0]  res_data;

    logic [15:0]       bank_rd_en;
    logic [15:0][7:0]  bank_rd_addr;
    logic [15:0][63:0] bank_rd_data;
    logic [1:0]        stall_count_inc;

    logic              tag_valid;
    logic [1:0]        tag_corr;
    logic [5:0]        tag_line;
    logic              tag_row_first;
    logic              tag_map_first;
    logic              tag_discard;
    logic              pixel_done;
    logic              pixel_sent;
    logic              end_lag;

    logic              acc_req;
    logic              acc_write;
    logic [15:0]       acc_addr;
    logic [31:0]       acc_wdata;
    logic              acc_done;
    logic [31:0]       acc_rdata;

    // Reset synchronizers
    reset_sync u_core_rst_sync (
        .clk(core_clk),
        .rst_in_n(core_rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_sync_n)
    );

    reset_sync u_ctrl_rst_sync (
        .clk(ctrl_clk),
        .rst_in_n(ctrl_rst_n),
        .test_mode(test_mode),
        .rst_out_n(ctrl_rst_sync_n)
    );

    // Intake and ring
    trace_writer u_writer (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .enable(run),
        .in_valid(in_valid),
        .in_ready(in_ready),
        .in_data(in_data),
        .in_mark(in_mark),
        .wr_en(wr_en),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .row_begin(row_begin),
        .row_complete(row_complete),
        .map_begin(map_begin),
        .map_abandon(map_abandon),
        .ring_clear(ring_clear),
        .slot_free(slot_free),
        .drain_done(drain_done),
        .err_row(err_row),
        .err_early_start(err_early_start),
        .err_outside_map(err_outside_map),
        .err_start_row(err_start_row),
        .status_discarding(status_discarding),
        .status_draining(status_draining)
    );

    job_dispatcher u_dispatch (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .enable(run),
        .energy_min(energy_min),
        .wr_en(wr_en),
        .wr_slot(wr_bank[3:1]),
        .row_begin(row_begin),
        .row_complete(row_complete),
        .map_begin(map_begin),
        .map_abandon(map_abandon),
        .ring_clear(ring_clear),
        .slot_free(slot_free),
        .drain_done(drain_done),
        .job_valid(job_valid),
        .job_ready(job_ready),
        .job_line(job_line),
        .job_slot_above(job_slot_above),
        .job_slot_centre(job_slot_centre),
        .job_slot_below(job_slot_below),
        .job_energy_min(job_energy_min),
        .tag_valid(tag_valid),
        .tag_corr(tag_corr),
        .tag_line(tag_line),
        .tag_row_first(tag_row_first),
        .tag_map_first(tag_map_first),
        .tag_discard(tag_discard),
        .pixel_done(pixel_done),
        .status_row(status_row),
        .status_busy(status_busy)
    );

    // Trace store and crossbar
    trace_store u_store (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .wr_en(wr_en),
        .wr_bank(wr_bank),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .bank_rd_en(bank_rd_en),
        .bank_rd_addr(bank_rd_addr),
        .bank_rd_data(bank_rd_data)
    );

    window_crossbar u_xbar (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .rd_req_valid(rd_req_valid),
        .rd_req_ready(rd_req_ready),
        .rd_req_bank(rd_req_bank),
        .rd_req_addr(rd_req_addr),
        .rd_data_valid(rd_data_valid),
        .rd_data(rd_data),
        .bank_rd_en(bank_rd_en),
        .bank_rd_addr(bank_rd_addr),
        .bank_rd_data(bank_rd_data),
        .stall_count_inc(stall_count_inc)
    );

    // Correlator partitions
    swe_correlator u_corr0 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .job_valid(job_valid[0]),
        .job_ready(job_ready[0]),
        .job_line(job_line[0]),
        .job_slot_above(job_slot_above[0]),
        .job_slot_centre(job_slot_centre[0]),
        .job_slot_below(job_slot_below[0]),
        .job_energy_min(job_energy_min[0]),
        .rd_req_valid(rd_req_valid[0]),
        .rd_req_ready(rd_req_ready[0]),
        .rd_req_bank(rd_req_bank[0]),
        .rd_req_addr(rd_req_addr[0]),
        .rd_data_valid(rd_data_valid[0]),
        .rd_data(rd_data[0]),
        .res_valid(res_valid[0]),
        .res_ready(res_ready[0]),
        .res_data(res_data[0]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[1:0]),
        .scan_out(scan_out[1:0])
    );

    swe_correlator u_corr1 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .job_valid(job_valid[1]),
        .job_ready(job_ready[1]),
        .job_line(job_line[1]),
        .job_slot_above(job_slot_above[1]),
        .job_slot_centre(job_slot_centre[1]),
        .job_slot_below(job_slot_below[1]),
        .job_energy_min(job_energy_min[1]),
        .rd_req_valid(rd_req_valid[1]),
        .rd_req_ready(rd_req_ready[1]),
        .rd_req_bank(rd_req_bank[1]),
        .rd_req_addr(rd_req_addr[1]),
        .rd_data_valid(rd_data_valid[1]),
        .rd_data(rd_data[1]),
        .res_valid(res_valid[1]),
        .res_ready(res_ready[1]),
        .res_data(res_data[1]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[3:2]),
        .scan_out(scan_out[3:2])
    );

    swe_correlator u_corr2 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .job_valid(job_valid[2]),
        .job_ready(job_ready[2]),
        .job_line(job_line[2]),
        .job_slot_above(job_slot_above[2]),
        .job_slot_centre(job_slot_centre[2]),
        .job_slot_below(job_slot_below[2]),
        .job_energy_min(job_energy_min[2]),
        .rd_req_valid(rd_req_valid[2]),
        .rd_req_ready(rd_req_ready[2]),
        .rd_req_bank(rd_req_bank[2]),
        .rd_req_addr(rd_req_addr[2]),
        .rd_data_valid(rd_data_valid[2]),
        .rd_data(rd_data[2]),
        .res_valid(res_valid[2]),
        .res_ready(res_ready[2]),
        .res_data(res_data[2]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[5:4]),
        .scan_out(scan_out[5:4])
    );

    swe_correlator u_corr3 (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .job_valid(job_valid[3]),
        .job_ready(job_ready[3]),
        .job_line(job_line[3]),
        .job_slot_above(job_slot_above[3]),
        .job_slot_centre(job_slot_centre[3]),
        .job_slot_below(job_slot_below[3]),
        .job_energy_min(job_energy_min[3]),
        .rd_req_valid(rd_req_valid[3]),
        .rd_req_ready(rd_req_ready[3]),
        .rd_req_bank(rd_req_bank[3]),
        .rd_req_addr(rd_req_addr[3]),
        .rd_data_valid(rd_data_valid[3]),
        .rd_data(rd_data[3]),
        .res_valid(res_valid[3]),
        .res_ready(res_ready[3]),
        .res_data(res_data[3]),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in[7:6]),
        .scan_out(scan_out[7:6])
    );

    // Regression and output
    speed_regression u_regress (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .scan_en(scan_en),
        .res_valid(res_valid),
        .res_ready(res_ready),
        .res_data(res_data),
        .tag_valid(tag_valid),
        .tag_corr(tag_corr),
        .tag_line(tag_line),
        .tag_row_first(tag_row_first),
        .tag_map_first(tag_map_first),
        .tag_discard(tag_discard),
        .pixel_done(pixel_done),
        .pixel_sent(pixel_sent),
        .end_lag(end_lag),
        .pitch_rate(pitch_rate),
        .conf_min(conf_min),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data)
    );

    // Registers and control port
    reg_file u_regs (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_rdata(acc_rdata),
        .status_row(status_row),
        .status_busy(status_busy),
        .status_discarding(status_discarding),
        .status_draining(status_draining),
        .err_row(err_row),
        .err_early_start(err_early_start),
        .err_outside_map(err_outside_map),
        .err_start_row(err_start_row),
        .pixel_sent(pixel_sent),
        .end_lag(end_lag),
        .stall_count_inc(stall_count_inc),
        .enable(enable),
        .run(run),
        .pitch_rate(pitch_rate),
        .energy_min(energy_min),
        .conf_min(conf_min)
    );

    ctrl_port u_ctrl (
        .clk(ctrl_clk),
        .rst_n(ctrl_rst_sync_n),
        .core_rst_n(core_rst_sync_n),
        .reg_req(reg_req),
        .reg_ack(reg_ack),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .acc_req(acc_req),
        .acc_write(acc_write),
        .acc_addr(acc_addr),
        .acc_wdata(acc_wdata),
        .acc_done(acc_done),
        .acc_rdata(acc_rdata)
    );

    // Top chains are stitched after placement
    assign scan_out[10:8] = 3'b000;

endmodule
