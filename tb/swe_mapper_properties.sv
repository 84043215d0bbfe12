// Port properties of the mapper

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

    // Check the acknowledge against the core reset: at most the second ctrl_clk edge after its fall
    ack_needs_core: assert property (@(posedge ctrl_clk) disable iff (!ctrl_rst_n)
        $rose(reg_ack) |-> $past(core_rst_n, 3));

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
