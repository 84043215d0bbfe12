// Scan flush of swe_correlator

`timescale 1ns / 1ps

module scan_flush_partition_tb;

    localparam int CHAINS = 2;

    // Shift clock, 25 MHz
    logic clk = 1'b0;
    always #20 clk = ~clk;

    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;

    // Functional inputs rest at 0 and the reset is released, so only the chains move
    swe_correlator dut (
        .clk(clk),
        .rst_n(1'b1),
        .job_valid(1'b0),
        .job_ready(),
        .job_line(6'd0),
        .job_slot_above(3'd0),
        .job_slot_centre(3'd0),
        .job_slot_below(3'd0),
        .job_energy_min(16'd0),
        .rd_req_valid(),
        .rd_req_ready(1'b0),
        .rd_req_bank(),
        .rd_req_addr(),
        .rd_data_valid(1'b0),
        .rd_data(64'd0),
        .res_valid(),
        .res_ready(1'b0),
        .res_data(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        scan_chain_check #(.CHAIN(chain)) u_check (
            .clk(clk),
            .scan_out(scan_out[chain]),
            .scan_in(scan_in[chain]),
            .done(done[chain]),
            .failed(failed[chain])
        );
    end

    // Wait for every chain, then give the verdict
    initial begin
        $display("scan flush: swe_correlator, %0d chains", CHAINS);
        wait (&done);
        if (|failed) begin
            $display("SCAN FLUSH FAIL");
            $error("scan flush: %0d of %0d chains failed", $countones(failed), CHAINS);
        end else begin
            $display("SCAN FLUSH PASS");
        end
        $finish;
    end

endmodule
