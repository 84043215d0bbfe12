// Scan flush of swe_mapper

`timescale 1ns / 1ps

module scan_flush_top_tb;

    localparam int CHAINS = 11;
    localparam int CTRL_CHAIN = 10;

    // Shift clocks, both 25 MHz, ctrl_clk a quarter period behind
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    always #20 core_clk = ~core_clk;
    initial begin
        #10;
        forever #20 ctrl_clk = ~ctrl_clk;
    end

    logic [CHAINS-1:0] scan_in;
    logic [CHAINS-1:0] scan_out;
    logic [CHAINS-1:0] done;
    logic [CHAINS-1:0] failed;

    // Functional inputs rest at 0 and the resets are released, so only the chains move
    swe_mapper dut (
        .core_clk(core_clk),
        .core_rst_n(1'b1),
        .ctrl_clk(ctrl_clk),
        .ctrl_rst_n(1'b1),
        .in_valid(1'b0),
        .in_ready(),
        .in_data(64'd0),
        .in_mark(8'd0),
        .out_valid(),
        .out_ready(1'b0),
        .out_data(),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(16'd0),
        .reg_wdata(32'd0),
        .reg_rdata(),
        .reg_ack(),
        .scan_en(1'b1),
        .test_mode(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
        logic shift_clk;
        if (chain == CTRL_CHAIN) begin : g_ctrl
            assign shift_clk = ctrl_clk;
        end else begin : g_core
            assign shift_clk = core_clk;
        end

        scan_chain_check #(.CHAIN(chain)) u_check (
            .clk(shift_clk),
            .scan_out(scan_out[chain]),
            .scan_in(scan_in[chain]),
            .done(done[chain]),
            .failed(failed[chain])
        );
    end

    // Show progress on the long chains
    initial begin
        $display("scan flush: swe_mapper, %0d chains", CHAINS);
        forever begin
            repeat (500) @(posedge core_clk);
            $display("scan flush: %0d ns, %0d of %0d chains done", $time, $countones(done), CHAINS);
        end
    end

    // Wait for every chain, then give the verdict
    initial begin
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
