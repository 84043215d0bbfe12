// Four-state check of control outputs after reset

`timescale 1ns / 1ps

module fourstate_tb;

    localparam int CHECK_CYCLES = 400;
    localparam int TOP_OUTPUTS = 3;
    localparam int PARTITION_PINS = 28;
    localparam int CONTROLS = TOP_OUTPUTS + PARTITION_PINS;

    logic        core_clk = 1'b0;
    logic        ctrl_clk = 1'b0;
    logic        core_rst_n;
    logic        ctrl_rst_n;

    logic        in_valid = 1'b0;
    logic        in_ready;
    logic [63:0] in_data = '0;
    logic [7:0]  in_mark = '0;
    logic        out_valid;
    logic        out_ready = 1'b0;
    logic [31:0] out_data;
    logic        reg_req = 1'b0;
    logic        reg_ack;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [10:0] scan_in = '0;
    logic [10:0] scan_out;

    swe_mapper dut (
        .core_clk   (core_clk),
        .ctrl_clk   (ctrl_clk),
        .core_rst_n (core_rst_n),
        .ctrl_rst_n (ctrl_rst_n),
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
        .reg_rdata  (reg_rdata),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // Control signals under check
    logic  [CONTROLS-1:0] control;
    string                control_name [CONTROLS];

    assign control[0] = in_ready;
    assign control[1] = out_valid;
    assign control[2] = reg_ack;

    assign control[3] = dut.u_corr0.job_valid;
    assign control[4] = dut.u_corr0.job_ready;
    assign control[5] = dut.u_corr0.rd_req_valid;
    assign control[6] = dut.u_corr0.rd_req_ready;
    assign control[7] = dut.u_corr0.rd_data_valid;
    assign control[8] = dut.u_corr0.res_valid;
    assign control[9] = dut.u_corr0.res_ready;

    assign control[10] = dut.u_corr1.job_valid;
    assign control[11] = dut.u_corr1.job_ready;
    assign control[12] = dut.u_corr1.rd_req_valid;
    assign control[13] = dut.u_corr1.rd_req_ready;
    assign control[14] = dut.u_corr1.rd_data_valid;
    assign control[15] = dut.u_corr1.res_valid;
    assign control[16] = dut.u_corr1.res_ready;

    assign control[17] = dut.u_corr2.job_valid;
    assign control[18] = dut.u_corr2.job_ready;
    assign control[19] = dut.u_corr2.rd_req_valid;
    assign control[20] = dut.u_corr2.rd_req_ready;
    assign control[21] = dut.u_corr2.rd_data_valid;
    assign control[22] = dut.u_corr2.res_valid;
    assign control[23] = dut.u_corr2.res_ready;

    assign control[24] = dut.u_corr3.job_valid;
    assign control[25] = dut.u_corr3.job_ready;
    assign control[26] = dut.u_corr3.rd_req_valid;
    assign control[27] = dut.u_corr3.rd_req_ready;
    assign control[28] = dut.u_corr3.rd_data_valid;
    assign control[29] = dut.u_corr3.res_valid;
    assign control[30] = dut.u_corr3.res_ready;

    initial begin
        control_name[0] = "in_ready";
        control_name[1] = "out_valid";
        control_name[2] = "reg_ack";
        for (int partition = 0; partition < 4; partition++) begin
            control_name[TOP_OUTPUTS + 7*partition + 0] = $sformatf("u_corr%0d.job_valid", partition);
            control_name[TOP_OUTPUTS + 7*partition + 1] = $sformatf("u_corr%0d.job_ready", partition);
            control_name[TOP_OUTPUTS + 7*partition + 2] = $sformatf("u_corr%0d.rd_req_valid", partition);
            control_name[TOP_OUTPUTS + 7*partition + 3] = $sformatf("u_corr%0d.rd_req_ready", partition);
            control_name[TOP_OUTPUTS + 7*partition + 4] = $sformatf("u_corr%0d.rd_data_valid", partition);
            control_name[TOP_OUTPUTS + 7*partition + 5] = $sformatf("u_corr%0d.res_valid", partition);
            control_name[TOP_OUTPUTS + 7*partition + 6] = $sformatf("u_corr%0d.res_ready", partition);
        end
    end

    // Clocks; ctrl_clk is offset because the two are unrelated
    always #3.75 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 ctrl_clk = ~ctrl_clk;
    end

    // Assert both resets at 1 ns, so that their fall from X is an edge, and release each after
    // its minimum length (4 cycles of its own clock)
    initial begin
        core_rst_n = 1'bx;
        ctrl_rst_n = 1'bx;
        #1;
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        fork
            #30 core_rst_n = 1'b1;
            #80 ctrl_rst_n = 1'b1;
        join
    end

    // Count the clock edges that each reset spans
    int unsigned core_edges_in_reset = 0;
    int unsigned ctrl_edges_in_reset = 0;

    always @(posedge core_clk) begin
        if (core_rst_n === 1'b0) begin
            core_edges_in_reset++;
        end
    end

    always @(posedge ctrl_clk) begin
        if (ctrl_rst_n === 1'b0) begin
            ctrl_edges_in_reset++;
        end
    end

    // Show that the start is unknown, so that the reset has work to do
    initial begin
        #0.5;
        $display("four-state: %0d of %0d control signals unknown before reset", $countbits(control, 1'bx, 1'bz),
                 CONTROLS);
    end

    // Check every core cycle from the core release, at the falling edge
    int unsigned         unknown_count = 0;
    logic [CONTROLS-1:0] reported = '0;

    initial begin
        @(posedge core_rst_n);
        $display("four-state: resets released at %0t ps, checking %0d control signals for %0d cycles",
                 $time, CONTROLS, CHECK_CYCLES);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(negedge core_clk);
            for (int index = 0; index < CONTROLS; index++) begin
                if ($isunknown(control[index]) && !reported[index]) begin
                    reported[index] = 1'b1;
                    unknown_count++;
                    $display("four-state: FAIL %s is %b at %0t ps, cycle %0d after the core release",
                             control_name[index], control[index], $time, cycle);
                end
            end
        end

        // Report
        $display("four-state: core_rst_n spanned %0d core_clk edges, ctrl_rst_n %0d ctrl_clk edges",
                 core_edges_in_reset, ctrl_edges_in_reset);
        if (unknown_count == 0) begin
            $display("four-state: %0d control outputs known after reset (%0d top outputs, %0d partition pins)",
                     CONTROLS, TOP_OUTPUTS, PARTITION_PINS);
            $display("four-state: PASS");
        end else begin
            $display("four-state: FAIL %0d of %0d control outputs unknown after reset", unknown_count, CONTROLS);
            $error("four-state: FAIL");
        end
        $finish;
    end

endmodule
