// swe_mapper testbench

`timescale 1ns / 1ps

module swe_mapper_tb;

    // Register addresses
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_PITCH_RATE = 16'h0008;
    localparam logic [15:0] ADDR_ENERGY_MIN = 16'h000C;
    localparam logic [15:0] ADDR_STATUS = 16'h0010;
    localparam logic [15:0] ADDR_ERRORS = 16'h0014;
    localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0018;
    localparam logic [15:0] ADDR_STALL_COUNT = 16'h001C;
    localparam logic [15:0] ADDR_END_LAG_COUNT = 16'h0020;

    localparam int MAX_COMMANDS = 4096;

    // Clocks and resets
    real  core_period_ns = 7.5;
    logic core_clk = 1'b0;
    logic ctrl_clk = 1'b0;
    logic core_rst_n = 1'b1;
    logic ctrl_rst_n = 1'b1;

    // Ports of the design
    logic        in_valid;
    logic        in_ready;
    logic [63:0] in_data;
    logic [7:0]  in_mark;
    logic        out_valid;
    logic        out_ready;
    logic [31:0] out_data;
    logic        reg_req;
    logic        reg_ack;
    logic        reg_write;
    logic [15:0] reg_addr;
    logic [31:0] reg_wdata;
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

    // Judge the interface's port properties in every run
    mapper_port_properties u_port_properties (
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

    beat_source u_source (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_mark    (in_mark)
    );

    pixel_sink u_sink (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data)
    );

    ctrl_master u_ctrl (
        .ctrl_clk   (ctrl_clk),
        .ctrl_rst_n (ctrl_rst_n),
        .core_rst_n (core_rst_n),
        .reg_req    (reg_req),
        .reg_ack    (reg_ack),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_rdata  (reg_rdata)
    );

    // Run state
    string       test_name;
    int unsigned seed = 1;
    int unsigned errors = 0;
    string       first_error = "";
    realtime     first_error_time = 0.0;
    logic [63:0] stim [0:MAX_COMMANDS-1];
    bit          enable_off = 1'b1;
    bit          reset_busy = 1'b0;
    bit          toggling = 1'b0;
    bit          trace = 1'b0;
    int unsigned lag_lanes = 0;
    longint unsigned core_cycles = 0;
    longint unsigned progress_cycle = 0;
    int unsigned progress_words = 0;
    int unsigned progress_beats = 0;
    int unsigned progress_accesses = 0;

    // Bench random numbers, seeded from +seed so that every simulator draws the same
    logic [31:0] random_state = 32'h6d2b79f5;

    function automatic logic [31:0] random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic int unsigned random_range(input int unsigned high, input int unsigned low = 0);
        return low + random_word() % (high - low + 1);
    endfunction

    function automatic void fail(string text);
        errors++;
        if (first_error == "") begin
            first_error = text;
            first_error_time = $realtime;
        end
        if (errors <= 20)
            $display("ERROR %0t ns %s: %s", $time, test_name, text);
    endfunction

    // Generate the clocks; ctrl_clk starts at an offset because the two are unrelated.
    // Every delay in the bench is a constant, because a single delay that Verilator cannot
    // prove non-zero makes it evaluate the whole design in its active region, which slowed
    // the runs by a quarter to a half. A core period other than 7.5 ns is built from
    // constant steps of 1 ns down to 1 ps.
    initial begin
        int half_ps;
        $timeformat(-9, 1, "", 0);
        if ($value$plusargs("period_ns=%f", core_period_ns))
            $display("core_clk period %0.3f ns", core_period_ns);
        half_ps = int'(core_period_ns * 500.0);
        if (half_ps < 1)
            $fatal(1, "core_clk period %0.3f ns is too short", core_period_ns);
        forever begin
            if (half_ps == 3750) begin
                #3.75;
            end else begin
                repeat (half_ps / 1000) #1;
                repeat (half_ps / 100 % 10) #0.1;
                repeat (half_ps / 10 % 10) #0.01;
                repeat (half_ps % 10) #0.001;
            end
            core_clk = ~core_clk;
        end
    end

    initial begin
        #3.1;
        forever begin
            #10;
            ctrl_clk = ~ctrl_clk;
        end
    end

    // Count core cycles and watch for a stalled run
    always @(negedge core_clk) begin
        core_cycles++;
        if (u_sink.total != progress_words || u_source.accepted != progress_beats
            || u_ctrl.accesses != progress_accesses) begin
            progress_words = u_sink.total;
            progress_beats = u_source.accepted;
            progress_accesses = u_ctrl.accesses;
            progress_cycle = core_cycles;
        end else if (core_cycles - progress_cycle > 400000) begin
            fail("no beat, pixel or register access for 400000 cycles");
            finish_run();
        end
    end

    // Check the ports that a core reset or a cleared enable must hold low. Values read at a
    // falling edge held since the previous one.
    int unsigned release_edges = 0;
    always @(negedge core_clk) begin
        if (!core_rst_n) begin
            release_edges = 2;
            if (in_ready !== 1'b0)
                fail("in_ready is not low during core_rst_n");
        end else begin
            if (release_edges != 0) begin
                release_edges--;
                if (in_ready !== 1'b0)
                    fail("in_ready rose before the synchronized release of core_rst_n");
            end
            if (enable_off && in_ready === 1'b1)
                fail("in_ready is high while enable is 0");
            if (in_ready === 1'bx)
                fail("in_ready is unknown");
        end
    end

    // Register helpers that keep track of enable

    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        if (address == ADDR_CTRL && data[0])
            enable_off = 1'b0;
        u_ctrl.write_reg(address, data);
        if (address == ADDR_CTRL && !data[0])
            enable_off = 1'b1;
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
        u_ctrl.read_reg(address, data);
    endtask

    task automatic check_reg(input logic [15:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
        u_ctrl.check_reg(address, mask, expected, what);
    endtask

    // Reset pulses of exact length, asserted just after a clock edge

    bit acked_at_reset;

    task automatic pulse_core_reset(input int cycles, input int segments_so_far);
        @(negedge core_clk);
        #0.1;
        core_reset_now_for(cycles, segments_so_far);
    endtask

    task automatic pulse_ctrl_reset(input int cycles);
        @(negedge ctrl_clk);
        #0.1;
        ctrl_reset_now_for(cycles);
    endtask

    // Assert at once, at a time that is never a rising edge, and hold for `cycles` rising edges
    task automatic core_reset_now_for(input int cycles, input int segments_so_far);
        acked_at_reset = reg_ack === 1'b1 || reg_req !== 1'b1;
        core_rst_n = 1'b0;
        enable_off = 1'b1;
        u_sink.reset_cut(segments_so_far);
        repeat (cycles)
            @(negedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
    endtask

    task automatic ctrl_reset_now_for(input int cycles);
        if (core_rst_n)
            acked_at_reset = reg_ack === 1'b1 || reg_req !== 1'b1;
        ctrl_rst_n = 1'b0;
        repeat (cycles)
            @(negedge ctrl_clk);
        #0.1;
        ctrl_rst_n = 1'b1;
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles)
            @(negedge core_clk);
        #0.1;
    endtask

    task automatic wait_beats(input int unsigned target);
        while (u_source.accepted < target)
            @(negedge core_clk);
        #0.1;
    endtask

    // Wait until the certain words of the first `segments` segments are in, then for quiet
    task automatic drain(input int segments, input int last, input bit check_busy);
        logic [31:0] status;
        longint unsigned quiet_from;
        while (!u_sink.satisfied(segments, last))
            @(negedge core_clk);
        quiet_from = core_cycles;
        while (core_cycles - quiet_from < 3000) begin
            @(negedge core_clk);
            if (out_valid === 1'b1)
                quiet_from = core_cycles;
        end
        #0.1;
        if (check_busy) begin
            read_reg(ADDR_STATUS, status);
            if (status[8] !== 1'b0)
                fail($sformatf("STATUS busy is set after every pixel was sent (0x%08h)", status));
        end
    endtask

    // Take pixels one at a time, with out_ready low for a while before each, so that pixels
    // pile up in flight behind the output
    task automatic trickle(input int pixels, input int cycles);
        int unsigned target;
        target = u_sink.total;
        for (int i = 0; i < pixels; i++) begin
            u_sink.stall_percent = 100;
            wait_core(cycles);
            u_sink.stall_percent = 0;
            target++;
            while (u_sink.total < target)
                @(negedge core_clk);
            #0.1;
        end
    endtask

    // Toggle enable in the background while a random-traffic phase runs
    task automatic toggle_enable();
        while (toggling) begin
            wait_core(random_range(20000, 3000));
            if (!toggling)
                break;
            write_reg(ADDR_CTRL, 32'h0);
            wait_core(random_range(3000, 50));
            write_reg(ADDR_CTRL, 32'h1);
        end
    endtask

    // Load the files of a run
    function automatic bit load_case(input string name);
        string stem;
        stem = {"tests/cases/", name};
        $readmemh({stem, ".maps.hex"}, u_source.map_words);
        $readmemh({stem, ".stim.hex"}, stim);
        if (stim[0][63:56] !== 8'ha5) begin
            fail({"no usable stimulus file ", stem, ".stim.hex"});
            return 1'b0;
        end
        if (^u_source.map_words[int'(stim[0][39:32]) * 1024 - 1] === 1'bx) begin
            fail({"map words missing in ", stem, ".maps.hex"});
            return 1'b0;
        end
        return u_sink.load(stem);
    endfunction

    // Run the stimulus commands of a case
    task automatic run_stim();
        int index;
        logic [63:0] command;
        logic [31:0] data;
        bit cut;
        index = 1;
        forever begin
            command = stim[index];
            index++;
            if (^command === 1'bx) begin
                fail("stimulus ends without an end command");
                break;
            end
            if (trace)
                $display("%0t ns command %016h", $time, command);
            case (command[63:56])
                8'h00: break;

                // whole rows of a map
                8'h01: begin
                    u_source.send_rows(int'(command[55:52]), int'(command[51:45]), int'(command[44:37]),
                                       command[36], cut);
                    if (cut)
                        wait (!reset_busy);
                end

                // a run of beats with a chosen marker
                8'h02: begin
                    u_source.send_beats(int'(command[55:52]), int'(command[51:45]), command[44:37],
                                        int'(command[36:27]), int'(command[26:16]), cut);
                    if (cut)
                        wait (!reset_busy);
                end

                8'h03: begin
                    while (u_sink.total < command[31:0])
                        @(negedge core_clk);
                    #0.1;
                end

                8'h04: wait_core(int'(command[31:0]));

                8'h05: begin
                    if (command[48])
                        background_write(command);
                    else
                        write_reg(command[47:32], command[31:0]);
                end

                8'h06: check_reg(command[47:32], 32'hffff_ffff, command[31:0], "register");

                // masked read, optionally in the background after a delay
                8'h07: begin
                    if (command[48])
                        background_read(command);
                    else
                        check_reg(command[47:32], {16'h0, command[31:16]}, {16'h0, command[15:0]}, "register");
                end

                8'h08: drain(int'(command[31:20]), int'(command[19:0]), command[32]);

                8'h09: begin
                    wait_core(int'(command[31:0]));
                    u_sink.close(int'(command[47:40]));
                end

                8'h0A: begin
                    read_reg(ADDR_END_LAG_COUNT, data);
                    if (data < command[55:28] || data > command[27:0])
                        fail($sformatf("END_LAG_COUNT %0d outside %0d to %0d", data, command[55:28],
                                       command[27:0]));
                    else
                        $display("END_LAG_COUNT %0d (model %0d to %0d)", data, command[55:28], command[27:0]);
                end

                // ERRORS, then clear what was read
                8'h0B: begin
                    read_reg(ADDR_ERRORS, data);
                    if (data !== {28'h0, command[3:0]})
                        fail($sformatf("ERRORS reads 0x%08h, expected 0x%08h", data, {28'h0, command[3:0]}));
                    write_reg(ADDR_ERRORS, data);
                    check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after clearing");
                end

                // core reset now, or armed to strike after a number of beats of the next command
                8'h0C: begin
                    reset_busy = 1'b1;
                    if (command[39:16] == 0)
                        core_reset_now(command);
                    else
                        armed_core_reset(command, u_source.accepted + int'(command[39:16]));
                end

                8'h0D: begin
                    reset_busy = 1'b1;
                    armed_ctrl_reset(command, u_source.accepted + int'(command[39:16]));
                end

                8'h0E: begin
                    u_source.gap_percent = int'(command[15:8]);
                    u_sink.stall_percent = int'(command[7:0]);
                    if (command[16] && !toggling) begin
                        toggling = 1'b1;
                        fork
                            toggle_enable();
                        join_none
                    end else if (!command[16]) begin
                        toggling = 1'b0;
                    end
                end

                8'h0F: $display("%0t ns %s: step %0d", $time, test_name, command[31:0]);

                8'h10: begin
                    read_reg(ADDR_PIXEL_COUNT, data);
                    if (data !== u_sink.since_reset)
                        fail($sformatf("PIXEL_COUNT reads %0d, %0d pixels were taken", data, u_sink.since_reset));
                end

                8'h11: trickle(int'(command[47:32]), int'(command[31:0]));

                default: begin
                    fail($sformatf("unknown stimulus command %016h", command));
                    break;
                end
            endcase
        end
    endtask

    // Background work started by the stimulus; each call keeps its own copy of the command

    task automatic background_write(input logic [63:0] command);
        fork
            write_reg(command[47:32], command[31:0]);
        join_none
    endtask

    task automatic background_read(input logic [63:0] command);
        fork
            begin
                wait_core(int'(command[55:49]) * 256);
                check_reg(command[47:32], {16'h0, command[31:16]}, {16'h0, command[15:0]}, "background read");
            end
        join_none
    endtask

    task automatic armed_core_reset(input logic [63:0] command, input int unsigned target);
        fork
            begin
                wait_beats(target);
                core_reset_now(command);
            end
        join_none
    endtask

    task automatic armed_ctrl_reset(input logic [63:0] command, input int unsigned target);
        fork
            begin
                wait_beats(target);
                ctrl_reset_mid_traffic(command);
            end
        join_none
    endtask

    // Core reset from the stimulus, with an access and a beat in the first cycle after it
    task automatic core_reset_now(input logic [63:0] command);
        reset_busy = 1'b1;
        $display("%0t ns %s: core_rst_n for %0d cycles", $time, test_name, command[15:0]);
        pulse_core_reset(int'(command[15:0]), int'(command[47:40]));
        reset_busy = 1'b0;
    endtask

    // Control reset in mid-traffic: beats pause for it, then an access and a beat follow at once
    task automatic ctrl_reset_mid_traffic(input logic [63:0] command);
        logic [31:0] rate_before;
        logic [31:0] rate_after;
        logic [31:0] data;
        bit cut;
        u_source.hold = 1'b1;
        read_reg(ADDR_PITCH_RATE, rate_before);
        fork
            u_ctrl.access(1'b0, ADDR_STATUS, '0, data, cut);
            begin
                wait (reg_req === 1'b1);
                #0.1;
                $display("%0t ns %s: ctrl_rst_n for %0d cycles", $time, test_name, command[15:0]);
                pulse_ctrl_reset(int'(command[15:0]));
                u_source.hold = 1'b0;
            end
        join
        if (!cut)
            fail("the read under ctrl_rst_n was not cut");
        u_ctrl.aligned = 1'b1;
        u_ctrl.read_reg(ADDR_PITCH_RATE, rate_after);
        if (rate_after !== rate_before)
            fail($sformatf("PITCH_RATE changed across ctrl_rst_n: 0x%08h to 0x%08h", rate_before, rate_after));
        reset_busy = 1'b0;
    endtask

    // Stimulus-driven runs

    task automatic run_case(input string name);
        logic [31:0] id;
        if (!load_case(name))
            return;
        read_reg(ADDR_ID, id);
        lag_lanes = id[3:0];
        write_reg(ADDR_CTRL, 32'h1);
        run_stim();
        if (u_sink.segments > 0 && !u_sink.satisfied(u_sink.segments,
                                                       u_sink.segment_minimum[u_sink.segments - 1]))
            fail($sformatf("only %0d pixels arrived; segment %0d has %0d of at least %0d", u_sink.total,
                           u_sink.current, u_sink.position, u_sink.segment_minimum[u_sink.current]));
        wait_core(2000);
        $display("%0t ns %s: %0d beats taken, %0d pixels checked", $time, name, u_source.accepted,
                 u_sink.total);
    endtask

    task automatic workload();
        longint unsigned cycles;
        run_case("workload");
        if (u_sink.total < 640) begin
            fail("workload produced fewer than 640 pixels");
            return;
        end
        cycles = u_sink.word_cycle[639] - u_sink.word_cycle[127];
        $display("FIGURE cycles_per_pixel %0.1f", real'(cycles) / 512.0);
        $display("FIGURE lag_lanes %0d", lag_lanes);
        $display("FIGURE cycles %0d", core_cycles);
    endtask

    // Registers: identification, reset values, access kinds and unmapped addresses

    task automatic registers();
        logic [31:0] data;
        logic [31:0] value;
        logic [15:0] unmapped [14] = '{16'h0024, 16'h0028, 16'h0040, 16'h0100, 16'h1000, 16'h8004, 16'h8008,
                                       16'hfffc, 16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h000a, 16'h0016};
        bit cleared [0:63];
        int first_set;

        // identification and reset values
        $display("%0t ns registers: reset values", $time);
        read_reg(ADDR_ID, data);
        if (data[31:8] !== 24'h5357_01 || data[7:4] !== 4'h0 || (data[3:0] !== 4'd4 && data[3:0] !== 4'd8))
            fail($sformatf("ID reads 0x%08h", data));
        lag_lanes = data[3:0];
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL reset");
        check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'd3000, "PITCH_RATE reset");
        check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'd16, "ENERGY_MIN reset");
        check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS reset");
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS reset");
        check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, 32'h0, "PIXEL_COUNT reset");
        check_reg(ADDR_STALL_COUNT, 32'hffff_ffff, 32'h0, "STALL_COUNT reset");
        check_reg(ADDR_END_LAG_COUNT, 32'hffff_ffff, 32'h0, "END_LAG_COUNT reset");

        // read-write fields and the bits beside them
        $display("%0t ns registers: read-write fields", $time);
        write_reg(ADDR_CTRL, 32'hffff_fffe);
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL");
        for (int i = 0; i < 8; i++) begin
            value = random_word();
            write_reg(ADDR_PITCH_RATE, value);
            check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, {16'h0, value[15:0]}, "PITCH_RATE");
            write_reg(ADDR_ENERGY_MIN, ~value);
            check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, {16'h0, ~value[15:0]}, "ENERGY_MIN");
        end
        write_reg(ADDR_PITCH_RATE, 32'hffff_a5c3);
        write_reg(ADDR_ENERGY_MIN, 32'h0000_5a3c);
        check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'h0000_a5c3, "PITCH_RATE");
        check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'h0000_5a3c, "ENERGY_MIN");

        // read-only registers ignore writes
        $display("%0t ns registers: read-only registers", $time);
        write_reg(ADDR_ID, 32'h0);
        write_reg(ADDR_STATUS, 32'hffff_ffff);
        write_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff);
        write_reg(ADDR_STALL_COUNT, 32'hffff_ffff);
        write_reg(ADDR_END_LAG_COUNT, 32'hffff_ffff);
        check_reg(ADDR_ID, 32'hffff_fff0, 32'h5357_0100, "ID after a write");
        check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after a write");
        check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, 32'h0, "PIXEL_COUNT after a write");
        check_reg(ADDR_STALL_COUNT, 32'hffff_ffff, 32'h0, "STALL_COUNT after a write");
        check_reg(ADDR_END_LAG_COUNT, 32'hffff_ffff, 32'h0, "END_LAG_COUNT after a write");

        // unmapped addresses read 0 and change nothing
        $display("%0t ns registers: unmapped addresses", $time);
        foreach (unmapped[i]) begin
            write_reg(unmapped[i], 32'hffff_ffff);
            check_reg(unmapped[i], 32'hffff_ffff, 32'h0, $sformatf("unmapped 0x%04h", unmapped[i]));
        end
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after unmapped writes");
        check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'h0000_a5c3, "PITCH_RATE after unmapped writes");
        check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'h0000_5a3c, "ENERGY_MIN after unmapped writes");
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after unmapped writes");

        // raise every ERRORS bit from the input port
        $display("%0t ns registers: error bits", $time);
        write_reg(ADDR_CTRL, 32'h1);
        send_mark(8'h03);
        send_mark(8'h03);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h4, "ERRORS after beats outside a map");
        send_mark(8'h85);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'hc, "ERRORS after a map start at row 5");
        send_mark(8'h80);
        send_mark(8'h80);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'he, "ERRORS after an early map start");
        send_mark(8'h01);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'hf, "ERRORS after a wrong row");
        check_reg(ADDR_STATUS, 32'h0000_0200, 32'h0000_0200, "STATUS discarding after an error");

        // write 1 to clear, bit by bit
        write_reg(ADDR_ERRORS, 32'h1);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'he, "ERRORS after clearing bit 0");
        write_reg(ADDR_ERRORS, 32'h0);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'he, "ERRORS after writing 0");
        write_reg(ADDR_ERRORS, 32'hfffffff4);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'ha, "ERRORS after clearing bit 2");
        write_reg(ADDR_ERRORS, 32'hffff_ffff);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after clearing all");

        // a beat that sets a bit in every cycle around a write of 1 to that bit
        $display("%0t ns registers: set against clear", $time);
        for (int delay = 0; delay < 64; delay++) begin
            send_mark(8'h02);
            wait_core(8);
            fork
                begin
                    wait_core(16);
                    write_reg(ADDR_ERRORS, 32'h4);
                end
                begin
                    wait_core(delay);
                    send_mark(8'h02);
                end
            join
            wait_core(16);
            read_reg(ADDR_ERRORS, data);
            cleared[delay] = data[2] === 1'b0;
        end
        first_set = -1;
        for (int delay = 0; delay < 64; delay++) begin
            if (!cleared[delay] && first_set < 0)
                first_set = delay;
            if (cleared[delay] && first_set >= 0)
                fail($sformatf("ERRORS bit 2 set by a beat %0d cycles into a clear was lost, but not at %0d",
                               delay, first_set));
        end
        if (cleared[63] || !cleared[0])
            fail("ERRORS: a beat long after a clear must stay set, and one before it must be cleared");
        $display("ERRORS bit 2 survives a clear for beats from %0d core cycles on", first_set);
        write_reg(ADDR_ERRORS, 32'hf);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS at the end");

        // both resets with test_mode set, which bypasses the reset synchronizers
        $display("%0t ns registers: resets in test mode", $time);
        write_reg(ADDR_PITCH_RATE, 32'h0000_1234);
        write_reg(ADDR_CTRL, 32'h1);
        wait_core(1);
        test_mode = 1'b1;
        fork
            core_reset_now_for(4, 0);
            ctrl_reset_now_for(4);
        join
        if (in_ready !== 1'b0 || out_valid !== 1'b0 || reg_ack !== 1'b0)
            fail("in_ready, out_valid or reg_ack is high just after the resets in test mode");

        // Leave test mode only after both synchronizers have seen two edges, so that the
        // switch back to their outputs does not reset the design again.
        wait_core(10);
        test_mode = 1'b0;
        wait_core(10);
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the resets in test mode");
        check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'd3000, "PITCH_RATE after the resets in test mode");
        read_reg(ADDR_ID, data);
        if (data[31:8] !== 24'h5357_01)
            fail($sformatf("ID reads 0x%08h after the resets in test mode", data));
    endtask

    // Offer one beat with a chosen marker and random data
    task automatic send_mark(input logic [7:0] mark);
        bit cut;
        u_source.offer(mark, {random_word(), random_word()}, cut);
    endtask

    // Resets of minimum length in each cycle of a register transfer

    task automatic cut_access(input int kind, input bit write, input int offset);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [31:0] energy;
        logic [31:0] energy_after;
        logic [31:0] rdata;
        bit cut;
        bit acked;
        string what;

        // random start state: register values and a partial map in flight
        old_value = {16'h0, 16'(random_word())};
        new_value = {16'h0, ~old_value[15:0]};
        energy = {16'h0, 16'(random_word())};
        write_reg(ADDR_PITCH_RATE, old_value);
        write_reg(ADDR_ENERGY_MIN, energy);
        if (random_range(2) == 0)
            random_traffic();
        what = $sformatf("%s reset, %s, offset %0d", kind == 0 ? "ctrl" : kind == 1 ? "core" : "both",
                         write ? "write" : "read", offset);

        acked = 1'b0;
        fork
            u_ctrl.access(write, ADDR_PITCH_RATE, new_value, rdata, cut);
            begin
                wait (reg_req === 1'b1);
                #0.1;
                if (kind == 1)
                    wait_core(offset);
                else
                    repeat (offset) begin
                        @(negedge ctrl_clk);
                        #0.1;
                    end
                fork
                    if (kind != 1)
                        ctrl_reset_now_for(4);
                    if (kind != 0)
                        core_reset_now_for(4, 0);
                join
            end
        join
        acked = acked_at_reset || (kind != 0 && u_ctrl.ack_in_core_reset);
        wait_core(40);

        // check what the access did
        read_reg(ADDR_PITCH_RATE, data);
        read_reg(ADDR_ENERGY_MIN, energy_after);
        case (kind)
            0: begin
                if (data !== old_value && !(write && data === new_value))
                    fail($sformatf("%s: PITCH_RATE 0x%08h is neither 0x%08h nor the written value", what, data,
                                   old_value));
                if (energy_after !== energy)
                    fail($sformatf("%s: ENERGY_MIN changed to 0x%08h", what, energy_after));
            end
            1: begin
                if (cut)
                    fail($sformatf("%s: the access was not completed after core_rst_n", what));
                if (write && data !== (acked ? 32'd3000 : new_value))
                    fail($sformatf("%s: PITCH_RATE 0x%08h, expected 0x%08h (acknowledged before the reset: %0b)",
                                   what, data, acked ? 32'd3000 : new_value, acked));
                if (!write && data !== 32'd3000)
                    fail($sformatf("%s: PITCH_RATE 0x%08h after a read", what, data));
                if (!write && !acked && rdata !== 32'd3000)
                    fail($sformatf("%s: the read performed after the reset returned 0x%08h", what, rdata));
                if (!write && acked && rdata !== old_value)
                    fail($sformatf("%s: the read acknowledged before or in the reset returned 0x%08h, expected 0x%08h",
                                   what, rdata, old_value));
                if (energy_after !== 32'd16)
                    fail($sformatf("%s: ENERGY_MIN 0x%08h after core_rst_n", what, energy_after));
            end
            default: begin
                if (data !== 32'd3000 && !(write && data === new_value))
                    fail($sformatf("%s: PITCH_RATE 0x%08h is neither 3000 nor the written value", what, data));
                if (energy_after !== 32'd16)
                    fail($sformatf("%s: ENERGY_MIN 0x%08h after both resets", what, energy_after));
            end
        endcase
        if (kind != 0) begin
            check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, {what, ": CTRL"});
            check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, {what, ": ERRORS"});
            check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, 32'h0, {what, ": PIXEL_COUNT"});
            check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, {what, ": STATUS"});
        end
    endtask

    // Random beats of a map with pixels left in flight
    task automatic random_traffic();
        bit cut;
        write_reg(ADDR_CTRL, 32'h1);
        for (int i = 0; i < 1536 + int'(random_range(300)); i++) begin
            u_source.offer({i == 0, 7'(i / 512)}, {random_word(), random_word()}, cut);
            if (cut)
                break;
        end
        wait_core(random_range(4000));
    endtask

    task automatic resets_min();
        logic [31:0] id;

        // both resets at minimum length from the state at power-up
        $display("%0t ns resets_min: both resets from power-up", $time);
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, "CTRL after the first reset");
        check_reg(ADDR_PITCH_RATE, 32'hffff_ffff, 32'd3000, "PITCH_RATE after the first reset");
        check_reg(ADDR_ENERGY_MIN, 32'hffff_ffff, 32'd16, "ENERGY_MIN after the first reset");
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS after the first reset");
        check_reg(ADDR_STATUS, 32'hffff_ffff, 32'h0, "STATUS after the first reset");
        read_reg(ADDR_ID, id);
        if (id[31:8] !== 24'h5357_01)
            fail($sformatf("ID reads 0x%08h after the first reset", id));

        for (int kind = 0; kind < 3; kind++) begin
            $display("%0t ns resets_min: %s", $time, kind == 0 ? "ctrl_rst_n alone" :
                     kind == 1 ? "core_rst_n alone" : "both resets");
            for (int offset = 0; offset < (kind == 1 ? 30 : 10); offset++) begin
                cut_access(kind, 1'b1, offset);
                cut_access(kind, 1'b0, offset);
            end
        end
    endtask

    // Finish with the verdict
    task automatic finish_run();
        // report the earliest error of any part of the bench
        if (u_sink.errors != 0 && (first_error == "" || u_sink.first_error_time < first_error_time)) begin
            first_error = {"out_*: ", u_sink.first_error};
            first_error_time = u_sink.first_error_time;
        end
        if (u_ctrl.errors != 0 && (first_error == "" || u_ctrl.first_error_time < first_error_time)) begin
            first_error = {"control port: ", u_ctrl.first_error};
            first_error_time = u_ctrl.first_error_time;
        end
        errors += u_sink.errors + u_ctrl.errors;
        $display("%s: %0d core cycles, %0d pixels, %0d register accesses", test_name, core_cycles, u_sink.total,
                 u_ctrl.accesses);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            if (first_error == "")
                first_error = "see the ERROR lines above";
            $display("BENCH FAIL: %0d errors in %s, first at %0t ns: %s", errors, test_name, first_error_time,
                     first_error);
        end
        $finish;
    endtask

    // Run selection
    longint unsigned limit_ns;
    initial begin
        trace = $test$plusargs("trace");
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        void'($value$plusargs("seed=%d", seed));
        random_state ^= seed * 32'h9e37_79b9;
        u_source.random_state ^= seed * 32'h85eb_ca6b;
        u_sink.random_state ^= seed * 32'hc2b2_ae35;
        $display("swe_mapper_tb: run %s, seed %0d", test_name, seed);

        // Assert both resets at power-up before the first clock edge, so that the reset
        // synchronizers are cleared from any start state before the design is clocked
        #0.5;

        // both resets at their minimum length from power-up for resets_min, longer otherwise
        if (test_name == "resets_min") begin
            fork
                core_reset_now_for(4, 0);
                ctrl_reset_now_for(4);
            join
        end else begin
            core_rst_n = 1'b0;
            ctrl_rst_n = 1'b0;
            wait_core(10);
            ctrl_rst_n = 1'b1;
            core_rst_n = 1'b1;
        end
        wait_core(10);

        case (test_name)
            "workload", "ready_random", "two_maps", "abandon", "error_after_complete", "edges",
            "input_pause", "resets_mid_traffic", "corner_cases":
                if (test_name == "workload")
                    workload();
                else
                    run_case(test_name);
            "resets_min": resets_min();
            "registers": registers();
            default: fail({"unknown run ", test_name});
        endcase
        finish_run();
    end

    // Watchdog on simulated time, in constant steps of 1 us
    initial begin
        limit_ns = 60_000_000;
        void'($value$plusargs("limit_ns=%d", limit_ns));
        while ($time < limit_ns)
            #1000;
        fail($sformatf("watchdog: the run did not end within %0d ns", limit_ns));
        finish_run();
    end

endmodule
