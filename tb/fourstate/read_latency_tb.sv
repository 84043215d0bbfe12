// Read latency check of the four partitions

`timescale 1ns / 1ps

module read_latency_tb;

    import read_latency_record::*;

    // Read request to lane sample registers, without contention, in core cycles
    localparam int LATENCY_LIMIT = 6;
    localparam int ENOUGH_READS = 100;
    localparam int CYCLE_LIMIT = 40000;
    localparam int OUTPUT_HOLD_CYCLES = 8000;

    localparam logic [15:0] ADDR_CTRL = 16'h0004;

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

    // Watch every partition's read port and the load enables of its lane sample registers
    bind swe_correlator read_latency_probe u_latency_probe (
        .clk           (clk),
        .rd_req_valid  (rd_req_valid),
        .rd_req_ready  (rd_req_ready),
        .rd_req_bank   (rd_req_bank),
        .rd_data_valid (rd_data_valid),
        .lane_load     ({u_sample_store.g_load_word[7].write, u_sample_store.g_load_word[6].write,
                         u_sample_store.g_load_word[5].write, u_sample_store.g_load_word[4].write,
                         u_sample_store.g_load_word[3].write, u_sample_store.g_load_word[2].write,
                         u_sample_store.g_load_word[1].write, u_sample_store.g_load_word[0].write,
                         u_sample_store.g_x_row[2].g_x_word[3].write, u_sample_store.g_x_row[2].g_x_word[2].write,
                         u_sample_store.g_x_row[2].g_x_word[1].write, u_sample_store.g_x_row[2].g_x_word[0].write,
                         u_sample_store.g_x_row[1].g_x_word[3].write, u_sample_store.g_x_row[1].g_x_word[2].write,
                         u_sample_store.g_x_row[1].g_x_word[1].write, u_sample_store.g_x_row[1].g_x_word[0].write,
                         u_sample_store.g_x_row[0].g_x_word[3].write, u_sample_store.g_x_row[0].g_x_word[2].write,
                         u_sample_store.g_x_row[0].g_x_word[1].write, u_sample_store.g_x_row[0].g_x_word[0].write})
    );

    // Clocks; ctrl_clk is offset because the two are unrelated
    always #3.75 core_clk = ~core_clk;

    initial begin
        #3.1;
        forever #10 ctrl_clk = ~ctrl_clk;
    end

    // Write one register through the four-phase port
    task automatic write_register(input logic [15:0] address, input logic [31:0] value);
        @(posedge ctrl_clk);
        reg_write <= 1'b1;
        reg_addr <= address;
        reg_wdata <= value;
        reg_req <= 1'b1;
        do @(posedge ctrl_clk); while (reg_ack !== 1'b1);
        reg_req <= 1'b0;
        do @(posedge ctrl_clk); while (reg_ack !== 1'b0);
    endtask

    // Offer one beat and hold it until it is taken
    task automatic send_beat(input logic [63:0] data, input logic [7:0] mark);
        in_valid <= 1'b1;
        in_data <= data;
        in_mark <= mark;
        do @(posedge core_clk); while (in_ready !== 1'b1);
        in_valid <= 1'b0;
    endtask

    // Send one map in raster order, a smooth trace shifted a little from line to line
    task automatic send_map();
        for (int row = 0; row < 128; row++) begin
            for (int line = 0; line < 64; line++) begin
                for (int beat = 0; beat < 8; beat++) begin
                    logic [63:0] data;

                    for (int sample = 0; sample < 4; sample++) begin
                        int time_index;

                        time_index = 4*beat + sample + line / 4;
                        data[16*sample +: 16] = 16'((time_index % 16) * 1024 - 8192 + row * 8);
                    end
                    send_beat(data, {(row == 0) && (line == 0) && (beat == 0), 7'(row)});
                end
            end
        end
    endtask

    // Reset, enable and feed the block
    initial begin
        core_rst_n = 1'bx;
        ctrl_rst_n = 1'bx;
        #1;
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        #80;
        core_rst_n = 1'b1;
        ctrl_rst_n = 1'b1;
        $display("read-latency: resets released at %0t ps", $time);

        write_register(ADDR_CTRL, 32'd1);
        $display("read-latency: enable set at %0t ps, sending a map", $time);
        @(posedge core_clk);
        send_map();
    end

    // Hold out_ready low at first, so that the correlators stall behind the output and restart one
    // pixel apart when it rises. Started together, they run in step and nearly every read meets
    // another port's read at its bank.
    initial begin
        @(posedge core_rst_n);
        repeat (OUTPUT_HOLD_CYCLES) @(posedge core_clk);
        out_ready <= 1'b1;
        $display("read-latency: out_ready raised at %0t ps", $time);
    end

    // Stop once every partition has enough reads without contention, then judge
    initial begin
        int  cycle;
        bit  enough;
        bit  pass;

        @(posedge core_rst_n);
        cycle = 0;
        enough = 1'b0;
        while (!enough && cycle < CYCLE_LIMIT) begin
            @(posedge core_clk);
            cycle++;
            enough = 1'b1;
            for (int port = 0; port < 4; port++) begin
                if (measured[port] < ENOUGH_READS) begin
                    enough = 1'b0;
                end
            end
            if (cycle % 5000 == 0) begin
                $display("read-latency: cycle %0d, reads without contention %0d %0d %0d %0d of %0d %0d %0d %0d",
                         cycle, measured[0], measured[1], measured[2], measured[3],
                         requests[0], requests[1], requests[2], requests[3]);
            end
        end
        $display("read-latency: stopped after %0d core cycles", cycle);

        pass = 1'b1;
        for (int port = 0; port < 4; port++) begin
            $display("read-latency: u_corr%0d made %0d reads, %0d without contention, taking %0d to %0d cycles in all",
                     port, requests[port], measured[port], fastest[port], slowest[port]);
            if (measured[port] > 0) begin
                $display("read-latency: u_corr%0d slowest read without contention: accepted at edge %0d, rd_data_valid taken at edge %0d, lane sample registers at edge %0d",
                         port, worst_accept[port], worst_return[port], worst[port]);
            end
            if (errors[port] > 0) begin
                $display("read-latency: FAIL u_corr%0d has %0d protocol errors", port, errors[port]);
                pass = 1'b0;
            end else if (measured[port] == 0) begin
                $display("read-latency: FAIL u_corr%0d ran no read without contention", port);
                pass = 1'b0;
            end else if (worst[port] > LATENCY_LIMIT) begin
                $display("read-latency: FAIL u_corr%0d takes %0d cycles from request to lanes, limit %0d",
                         port, worst[port], LATENCY_LIMIT);
                pass = 1'b0;
            end else begin
                $display("read-latency: u_corr%0d takes %0d cycles from request to lanes, limit %0d",
                         port, worst[port], LATENCY_LIMIT);
            end
        end

        if (pass) begin
            $display("read-latency: PASS");
        end else begin
            $error("read-latency: FAIL");
        end
        $finish;
    end

endmodule
