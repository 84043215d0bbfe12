// Fault bench of the port properties

`timescale 1ns / 1ps

module swe_mapper_properties_tb;

    logic        core_clk = 1'b0;
    logic        ctrl_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ctrl_rst_n = 1'b0;
    logic        test_mode = 1'b0;

    logic        in_valid = 1'b0;
    logic        in_ready = 1'b0;
    logic [63:0] in_data = '0;
    logic [7:0]  in_mark = '0;
    logic        out_valid = 1'b0;
    logic        out_ready = 1'b0;
    logic [31:0] out_data = '0;
    logic        reg_req = 1'b0;
    logic        reg_ack = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic [31:0] reg_rdata = '0;

    string       fault = "none";

    mapper_port_properties u_mapper (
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

    // Run both clocks as the top bench does
    always #3.75 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 ctrl_clk = ~ctrl_clk;
    end

    // Drive between edges, 0.1 ns after a falling edge
    task automatic core_cycles(input int count);
        repeat (count)
            @(negedge core_clk);
        #0.1;
    endtask

    task automatic ctrl_cycles(input int count);
        repeat (count)
            @(negedge ctrl_clk);
        #0.1;
    endtask

    // Release both resets and let the synchronizers settle
    task automatic leave_reset();
        core_cycles(4);
        ctrl_cycles(1);
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        core_cycles(6);
    endtask

    // Run legal traffic on every port
    task automatic legal_traffic();
        in_valid = 1'b1;
        in_data = 64'h1;
        core_cycles(2);
        in_ready = 1'b1;
        core_cycles(1);
        in_valid = 1'b0;

        out_valid = 1'b1;
        out_data = 32'h1234;
        core_cycles(2);
        out_ready = 1'b1;
        core_cycles(1);
        out_valid = 1'b0;

        control_access(1'b1, 1'b1);
        control_access(1'b0, 1'b0);
    endtask

    // Run a four-phase access, in which a quick controller drops reg_req as reg_ack rises
    task automatic control_access(input bit write, input bit quick);
        reg_write = write;
        reg_addr = 16'h0008;
        reg_wdata = 32'd4000;
        reg_req = 1'b1;
        ctrl_cycles(2);
        reg_ack = 1'b1;
        reg_rdata = 32'd3000;
        if (!quick)
            ctrl_cycles(1);
        reg_req = 1'b0;
        ctrl_cycles(2);
        reg_ack = 1'b0;
        ctrl_cycles(2);
    endtask

    // Break one rule
    task automatic break_rule(input string name);
        case (name)
            "p21_no_beat_in_reset": begin
                core_rst_n = 1'b0;
                in_ready = 1'b1;
                core_cycles(2);
            end
            "p25_beat_held": begin
                in_valid = 1'b1;
                in_data = 64'h1;
                core_cycles(1);
                in_data = 64'h2;
                core_cycles(2);
            end
            "h1_pixel_held": begin
                out_valid = 1'b1;
                out_data = 32'h1;
                core_cycles(1);
                out_data = 32'h2;
                core_cycles(2);
            end
            "h2_no_pixel_in_reset": begin
                core_rst_n = 1'b0;
                out_valid = 1'b1;
                core_cycles(2);
            end
            "core_release_quiet": begin
                core_rst_n = 1'b0;
                core_cycles(4);
                core_rst_n = 1'b1;
                core_cycles(1);
                out_valid = 1'b1;
                core_cycles(2);
            end
            "h8_access_held": begin
                ctrl_cycles(1);
                reg_req = 1'b1;
                reg_addr = 16'h0004;
                ctrl_cycles(1);
                reg_addr = 16'h0008;
                ctrl_cycles(2);
            end
            "h9_ack_after_req": begin
                reg_ack = 1'b1;
                ctrl_cycles(2);
            end
            "h10_ack_until_release": begin
                reg_req = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b0;
                reg_req = 1'b0;
                ctrl_cycles(2);
            end
            "h12_ack_falls_after_req": begin
                reg_req = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b1;
                ctrl_cycles(1);
                reg_req = 1'b0;
                ctrl_cycles(2);
                reg_ack = 1'b0;
                reg_req = 1'b1;
                ctrl_cycles(2);
            end
            "h11_read_data_held": begin
                reg_req = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b1;
                reg_rdata = 32'h1;
                ctrl_cycles(2);
                reg_rdata = 32'h2;
                ctrl_cycles(2);
            end
            "h13_ack_falls": begin
                reg_req = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b1;
                ctrl_cycles(1);
                reg_req = 1'b0;
                ctrl_cycles(8);
            end
            "h14_req_after_ack": begin
                reg_req = 1'b1;
                ctrl_cycles(2);
                reg_ack = 1'b1;
                ctrl_cycles(1);
                reg_req = 1'b0;
                ctrl_cycles(1);
                reg_req = 1'b1;
                ctrl_cycles(2);
            end
            "h15_no_ack_in_reset": begin
                ctrl_rst_n = 1'b0;
                reg_ack = 1'b1;
                ctrl_cycles(2);
            end
            // Acknowledge at the third ctrl_clk edge after the core reset falls, one later than
            // the interface document's Resets allows. The value changes after a falling edge,
            // so the property first samples it at the next rising edge, as a register's output.
            "ack_needs_core": begin
                reg_req = 1'b1;
                ctrl_cycles(1);
                core_rst_n = 1'b0;
                ctrl_cycles(3);
                reg_ack = 1'b1;
                ctrl_cycles(2);
            end
            default: begin
                $display("BENCH FAIL: no fault named %s", name);
                $finish;
            end
        endcase
    endtask

    initial begin
        void'($value$plusargs("fault=%s", fault));
        $display("swe_mapper_properties_tb: fault %s", fault);
        leave_reset();
        if (fault == "none")
            legal_traffic();
        else
            break_rule(fault);
        core_cycles(4);
        $display("BENCH PASS");
        $finish;
    end

endmodule
