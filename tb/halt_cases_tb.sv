// Halt on error cases

`timescale 1ns / 1ps

module halt_cases_tb;

    // Register addresses
    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_CTRL = 16'h0004;
    localparam logic [15:0] ADDR_STATUS = 16'h0010;
    localparam logic [15:0] ADDR_ERRORS = 16'h0014;
    localparam logic [15:0] ADDR_PIXEL_COUNT = 16'h0018;

    localparam logic [31:0] STATUS_BUSY = 32'h0100;
    localparam logic [31:0] STATUS_DISCARDING = 32'h0200;
    localparam logic [31:0] STATUS_DRAINING = 32'h0400;

    // Pixels that may still be sent once the block halts: the in-flight list of 16 and the
    // output register
    localparam int HALT_PIXELS_IN_FLIGHT = 17;
    localparam int PIXELS_PER_MAP = 8192;

    // Case whose maps and expected words the complete map run reuses: map 0 whole, map 1
    // abandoned before any of its pixels is dispatched, map 2 three rows
    localparam string CASE_NAME = "error_after_complete";

    // Clocks and resets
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

    // Watch the dispatcher's job issue inside the block
    bind job_dispatcher dispatcher_halt_check u_halt_check (
        .clk       (clk),
        .rst_n     (rst_n),
        .enable    (enable),
        .job_valid (job_valid)
    );

    // Run state
    string       test_name;
    string       case_name;
    string       cases_folder = "tests/cases/";
    int unsigned errors = 0;
    int unsigned case_errors = 0;
    int unsigned cases_passed = 0;
    int unsigned cases_failed = 0;
    string       verdicts [$];
    bit          halted = 1'b0;
    longint unsigned core_cycles = 0;
    longint unsigned progress_cycle = 0;
    int unsigned progress_words = 0;
    int unsigned progress_beats = 0;
    int unsigned progress_accesses = 0;

    function automatic void fail(string text);
        errors++;
        case_errors++;
        if (errors <= 40)
            $display("ERROR %0t ns %s: %s", $time, case_name, text);
    endfunction

    // Clocks: core 7.5 ns, control 20 ns from an unrelated start
    initial begin
        $timeformat(-9, 1, "", 0);
        forever begin
            #3.75;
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

    // Count core cycles and stop a run that makes no progress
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

    // Hold in_ready low while the bench knows the block to be halted
    always @(negedge core_clk) begin
        if (core_rst_n === 1'b1 && halted && in_ready === 1'b1)
            fail("in_ready is high while the block is halted");
    end

    // Number the rising edges as the bound check does, and note at each edge the beats that
    // move, in_ready, the writes that the register file performs and the bits that ERRORS
    // takes. Read at the edge, before the design's registers change.
    longint unsigned rise_count = 0;
    longint unsigned beat_rise = 0;
    longint unsigned ready_rise = 0;
    int unsigned     beats_moved = 0;
    longint unsigned ctrl_write_edge = 0;
    longint unsigned errors_write_edge = 0;
    int unsigned     ctrl_writes = 0;
    int unsigned     errors_writes = 0;
    logic [3:0]      errors_seen = 4'd0;
    longint unsigned errors_set_edge [4];
    longint unsigned core_release_edge = 0;
    logic            core_sync_before = 1'b0;
    bit              beat_watch = 1'b0;
    longint unsigned watched_beat_rise = 0;

    always @(posedge core_clk) begin
        rise_count++;
        if (core_rst_n === 1'b1 && in_ready === 1'b1) begin
            ready_rise = rise_count;
            if (in_valid === 1'b1) begin
                beats_moved++;
                beat_rise = rise_count;
                if (beat_watch) begin
                    watched_beat_rise = rise_count;
                    beat_watch = 1'b0;
                end
            end
        end

        // a write performed at this edge
        if (dut.u_regs.write_access === 1'b1 && dut.u_regs.acc_addr == ADDR_CTRL) begin
            ctrl_writes++;
            ctrl_write_edge = rise_count;
        end
        if (dut.u_regs.write_access === 1'b1 && dut.u_regs.acc_addr == ADDR_ERRORS) begin
            errors_writes++;
            errors_write_edge = rise_count;
        end

        // a bit that ERRORS took at the edge before
        for (int b = 0; b < 4; b++)
            if (dut.u_regs.errors[b] === 1'b1 && errors_seen[b] !== 1'b1)
                errors_set_edge[b] = rise_count - 1;
        errors_seen = dut.u_regs.errors;

        if (dut.core_rst_sync_n === 1'b1 && core_sync_before !== 1'b1)
            core_release_edge = rise_count - 1;
        core_sync_before = dut.core_rst_sync_n;
    end

    // Number the ctrl_clk rising edges and note the edge at which reg_ack rises. reg_ack is read
    // 1 ns after the edge, once the port's registers have changed.
    longint unsigned ctrl_rise_count = 0;
    longint unsigned core_fall_ctrl_edge = 0;
    longint unsigned ack_rise_edge = 0;
    bit              ack_rise_in_reset = 1'b0;
    bit              core_low_at_edge = 1'b0;
    logic            ack_seen = 1'b0;

    always @(negedge core_rst_n)
        core_fall_ctrl_edge = ctrl_rise_count;

    always @(posedge ctrl_clk) begin
        ctrl_rise_count++;
        core_low_at_edge = core_rst_n !== 1'b1;
        #1;
        if (reg_ack === 1'b1 && ack_seen !== 1'b1) begin
            ack_rise_edge = ctrl_rise_count;
            ack_rise_in_reset = core_low_at_edge;
            if (core_low_at_edge && ctrl_rst_n === 1'b1 && ctrl_rise_count - core_fall_ctrl_edge > 2)
                fail($sformatf("reg_ack rose at ctrl_clk edge %0d after core_rst_n fell, with core_rst_n still low",
                               ctrl_rise_count - core_fall_ctrl_edge));
        end
        ack_seen = reg_ack;
    end

    // Register helpers
    task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
        u_ctrl.write_reg(address, data);
    endtask

    task automatic read_reg(input logic [15:0] address, output logic [31:0] data);
        u_ctrl.read_reg(address, data);
    endtask

    task automatic check_reg(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
        logic [31:0] data;
        read_reg(address, data);
        if ((data & mask) !== (expected & mask))
            fail($sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address, data,
                           expected, mask));
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles)
            @(negedge core_clk);
        #0.1;
    endtask

    // Resets asserted just after a falling edge and held for whole cycles
    task automatic core_reset_now_for(input int cycles);
        core_rst_n = 1'b0;
        halted = 1'b0;
        repeat (cycles)
            @(negedge core_clk);
        #0.1;
        core_rst_n = 1'b1;
    endtask

    task automatic ctrl_reset_now_for(input int cycles);
        ctrl_rst_n = 1'b0;
        repeat (cycles)
            @(negedge ctrl_clk);
        #0.1;
        ctrl_rst_n = 1'b1;
    endtask

    // Both resets, as at the start of every case
    task automatic reset_both();
        core_rst_n = 1'b0;
        ctrl_rst_n = 1'b0;
        halted = 1'b0;
        wait_core(10);
        ctrl_rst_n = 1'b1;
        core_rst_n = 1'b1;
        u_sink.restart();
        wait_core(10);
        u_ctrl.aligned = 1'b0;
    endtask

    // Beats in the background
    bit streaming = 1'b0;

    task automatic send_mark(input logic [7:0] mark);
        bit cut;
        u_source.offer(mark, 64'h0123_4567_89ab_cdef, cut);
    endtask

    // Wait for the halt that an error at edge `cause` brings: in_ready is low from edge
    // cause + after + 1
    task automatic expect_halt(input longint unsigned cause, input int after, input string what);
        while (rise_count < cause + after)
            @(posedge core_clk);
        @(negedge core_clk);
        #0.1;
        if (in_ready !== 1'b0)
            fail($sformatf("%s: in_ready is still high %0d edges after the beat that set the error", what,
                           after + 1));
        halted = 1'b1;
    endtask

    // Start at the same phase of both clocks, so that sweeps move by whole core cycles
    task automatic align_clocks();
        @(negedge core_clk);
        while (core_cycles % 8 != 0)
            @(negedge core_clk);
        #0.1;
    endtask

    function automatic bit load_maps(input bit expected_words);
        string stem;
        stem = {cases_folder, CASE_NAME};
        $readmemh({stem, ".maps.hex"}, u_source.map_words);
        if (^u_source.map_words[3 * 1024 - 1] === 1'bx) begin
            fail({"map words missing in ", stem, ".maps.hex"});
            return 1'b0;
        end
        if (expected_words)
            return u_sink.load(stem);
        return 1'b1;
    endfunction


    // Recovery window: a wrong row in the map that starts during the procedure for a discard,
    // placed at a swept delay around the write that sets halt_on_error again (step 3). Step 4's
    // read of STATUS must see it, or the block must halt on it after step 5's clear.
    localparam int WINDOW_DELAYS = 40;

    task automatic recovery_window();
        logic [31:0] status;
        logic [31:0] data;
        bit cut;
        int unsigned moved_before;
        int outcome [WINDOW_DELAYS];
        int first_late;

        if (!load_maps(1'b0))
            return;
        write_reg(ADDR_CTRL, 32'h3);
        for (int delay = 0; delay < WINDOW_DELAYS; delay++) begin
            string what;
            what = $sformatf("delay %0d", delay);

            // broken map: row 0, then a wrong row number on beat 10 of row 1, with beats behind
            u_source.send_rows(0, 0, 1, 1'b1, cut);
            u_source.send_beats(0, 1, 8'h01, 0, 10, cut);
            moved_before = beats_moved;
            streaming = 1'b1;
            fork
                begin
                    bit stream_cut;
                    u_source.send_beats(0, 1, 8'h05, 10, 1, stream_cut);
                    u_source.send_beats(0, 1, 8'h01, 11, 24, stream_cut);
                    streaming = 1'b0;
                end
            join_none
            wait (beats_moved != moved_before);
            expect_halt(beat_rise, 3, {what, ": wrong row"});
            wait_core(32);
            check_reg(ADDR_STATUS, STATUS_DISCARDING, STATUS_DISCARDING, {what, ": STATUS while halted"});
            check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h5, {what, ": ERRORS while halted"});

            // step 1: the block goes on and discards the rest of the broken map
            halted = 1'b0;
            write_reg(ADDR_CTRL, 32'h1);
            wait (!streaming);

            // the next map starts, and step 2 sees it
            u_source.send_rows(1, 0, 1, 1'b1, cut);
            for (int polls = 0; polls < 64; polls++) begin
                read_reg(ADDR_STATUS, status);
                if ((status & (STATUS_DISCARDING | STATUS_DRAINING)) == 0)
                    break;
            end
            if ((status & (STATUS_DISCARDING | STATUS_DRAINING)) != 0)
                fail($sformatf("%s: step 2 never sees the next map start (STATUS 0x%08h)", what, status));

            // step 3 beside a wrong row number on the next map's row 1
            align_clocks();
            moved_before = beats_moved;
            fork
                begin
                    bit late_cut;
                    wait_core(delay);
                    u_source.send_beats(1, 1, 8'h06, 0, 1, late_cut);
                end
            join_none
            write_reg(ADDR_CTRL, 32'h3);

            // step 4
            read_reg(ADDR_STATUS, status);
            if ((status & (STATUS_DISCARDING | STATUS_DRAINING)) != 0) begin
                outcome[delay] = 1;
            end else begin
                // step 5: write back the value read, then see the wrong row halt the block
                read_reg(ADDR_ERRORS, data);
                if (data !== 32'h5)
                    fail($sformatf("%s: step 5 reads ERRORS 0x%08h, expected the broken map's 0x5", what, data));
                write_reg(ADDR_ERRORS, data);
                wait (beats_moved != moved_before);
                wait_core(32);
                read_reg(ADDR_ERRORS, data);
                read_reg(ADDR_STATUS, status);
                if (data[0] !== 1'b1 || in_ready !== 1'b0 || (status & STATUS_DISCARDING) == 0)
                    fail($sformatf("%s: the wrong row of the next map was lost (ERRORS 0x%08h, STATUS 0x%08h, in_ready %b)",
                                   what, data, status, in_ready));
                outcome[delay] = 2;
            end
            if (beats_moved == moved_before)
                fail($sformatf("%s: the wrong row beat was never taken", what));

            // end the discard before the next delay
            write_reg(ADDR_CTRL, 32'h1);
            wait_core(16);
            write_reg(ADDR_ERRORS, 32'hf);
            check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, {what, ": ERRORS after the clean-up"});
            write_reg(ADDR_CTRL, 32'h3);
            if (delay % 8 == 0 || delay == WINDOW_DELAYS - 1)
                $display("%0t ns recovery_window: delay %0d, wrong row seen %s", $time, delay,
                         outcome[delay] == 1 ? "at step 4" : "by the halt after step 5");
        end

        // every early error is seen at step 4 and every late one by the halt, with one edge between
        first_late = -1;
        for (int delay = 0; delay < WINDOW_DELAYS; delay++) begin
            if (outcome[delay] == 2 && first_late < 0)
                first_late = delay;
            if (outcome[delay] == 1 && first_late >= 0)
                fail($sformatf("delay %0d is seen at step 4 after delay %0d was not", delay, first_late));
        end
        if (first_late <= 0)
            fail("the sweep does not reach both sides of step 3");
        $display("recovery_window: wrong row seen at step 4 for delays 0 to %0d, by the halt after step 5 from %0d",
                 first_late - 1, first_late);
        if (u_sink.total != 0)
            fail($sformatf("%0d pixels sent from maps that were never complete", u_sink.total));
    endtask


    // A clear of ERRORS while halted, cut by ctrl_rst_n at each control cycle of the access
    localparam int CUT_OFFSETS = 14;
    localparam int CUT_PHASES = 3;

    task automatic ctrl_reset_clear();
        logic [31:0] data;
        logic [31:0] rdata;
        bit cut;
        bit acked;
        int unsigned clears_before;
        int unsigned accesses_before;
        int unsigned performed;
        int first_seen;
        int counts [3];

        counts = '{0, 0, 0};
        write_reg(ADDR_CTRL, 32'h3);
        for (int phase = 0; phase < CUT_PHASES; phase++) begin
            first_seen = -1;
            for (int offset = 0; offset < CUT_OFFSETS; offset++) begin
                string what;
                what = $sformatf("phase %0d, offset %0d", phase, offset);

                // halt on a beat outside a map
                send_mark(8'h02);
                expect_halt(beat_rise, 3, {what, ": outside_map"});
                wait_core(8);
                check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h4, {what, ": ERRORS while halted"});

                // the clear, with ctrl_rst_n from `offset` falling edges after reg_req rises
                align_clocks();
                wait_core(phase * 3);
                clears_before = errors_writes;
                accesses_before = u_ctrl.accesses;
                halted = 1'b0;
                acked = 1'b0;
                fork
                    u_ctrl.access(1'b1, ADDR_ERRORS, 32'h4, rdata, cut);
                    begin
                        wait (reg_req === 1'b1);
                        #0.1;
                        repeat (offset) begin
                            @(negedge ctrl_clk);
                            #0.1;
                        end
                        acked = reg_ack === 1'b1 || u_ctrl.accesses != accesses_before;
                        ctrl_reset_now_for(4);
                    end
                join
                u_ctrl.aligned = 1'b0;
                wait_core(40);
                performed = errors_writes - clears_before;
                read_reg(ADDR_ERRORS, data);

                // performed once, or not at all, and the halt follows
                if (performed > 1)
                    fail($sformatf("%s: the cut clear was performed %0d times", what, performed));
                if (data !== (performed != 0 ? 32'h0 : 32'h4))
                    fail($sformatf("%s: ERRORS 0x%08h after a clear performed %0d times", what, data, performed));
                if (in_ready !== (performed != 0))
                    fail($sformatf("%s: in_ready %b after a clear performed %0d times", what, in_ready, performed));
                if (acked && performed == 0)
                    fail($sformatf("%s: reg_ack rose but the clear was not performed", what));
                if (offset < 2 && performed != 0)
                    fail($sformatf("%s: a clear cut before the second control edge was performed", what));
                if (performed != 0 && first_seen < 0)
                    first_seen = offset;
                if (performed == 0 && first_seen >= 0)
                    fail($sformatf("%s: not performed, though offset %0d was", what, first_seen));
                counts[performed == 0 ? 0 : (acked ? 2 : 1)]++;

                // end the halt if it is still on
                if (performed == 0)
                    write_reg(ADDR_ERRORS, 32'h4);
                check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, {what, ": ERRORS after the clean-up"});
            end
            $display("%0t ns ctrl_reset_clear: phase %0d, clear performed from offset %0d", $time, phase, first_seen);
        end
        $display("ctrl_reset_clear: %0d cuts dropped the clear, %0d performed it unacknowledged, %0d after reg_ack",
                 counts[0], counts[1], counts[2]);
        if (counts[0] == 0 || counts[1] == 0)
            fail("the sweep does not reach both a dropped and a performed cut clear");
    endtask


    // A write of CTRL (0x3) while halted, with core_rst_n asserted at each core cycle after reg_req rises
    localparam int CORE_OFFSETS = 16;

    // Hold core_rst_n for 3 ctrl_clk cycles (60 ns), its minimum while a control access is in
    // progress. That also covers its minimum of 4 core_clk cycles.
    localparam int CORE_RESET_CYCLES = 8;

    localparam int CORE_BEFORE = 0;
    localparam int CORE_FIRST_EDGE = 1;
    localparam int CORE_SECOND_EDGE = 2;
    localparam int CORE_LATER_EDGE = 3;
    localparam int CORE_AFTER_RELEASE = 4;
    localparam string CORE_OUTCOMES [5] = '{"acknowledged before the reset", "acknowledged at the first ctrl_clk edge after it",
                                            "acknowledged at the second ctrl_clk edge after it",
                                            "acknowledged at a later edge with core_rst_n low", "performed after the release"};

    task automatic core_reset_ctrl();
        logic [31:0] rdata;
        bit cut;
        bit acknowledged;
        longint unsigned request_edge;
        longint unsigned reference_edges;
        longint unsigned ack_edge;
        longint unsigned fall_edge;
        bit ack_in_reset;
        longint unsigned expected_ack_edge;
        longint unsigned release_edge;
        int unsigned writes_at_request;
        int unsigned writes_at_fall;
        int unsigned writes_at_release;
        int unsigned writes_after_release;
        int outcome;
        int counts [5];
        int last_cycle_cuts;

        counts = '{0, 0, 0, 0, 0};
        last_cycle_cuts = 0;
        for (int offset = 0; offset < CORE_OFFSETS; offset++) begin
            string what;
            what = $sformatf("offset %0d", offset);

            // halted on a beat outside a map
            write_reg(ADDR_CTRL, 32'h3);
            send_mark(8'h02);
            expect_halt(beat_rise, 3, {what, ": outside_map"});
            wait_core(8);

            // time the same write without a reset, from the same phase of both clocks
            align_clocks();
            fork
                u_ctrl.access(1'b1, ADDR_CTRL, 32'h3, rdata, cut);
                begin
                    wait (reg_req === 1'b1);
                    request_edge = ctrl_rise_count;
                end
            join
            u_ctrl.aligned = 1'b0;
            if (cut || ack_rise_edge <= request_edge) begin
                fail($sformatf("%s: the write without a reset was not acknowledged", what));
                continue;
            end
            reference_edges = ack_rise_edge - request_edge;

            // the write, with core_rst_n from `offset` core cycles after reg_req rises
            align_clocks();
            fork
                u_ctrl.access(1'b1, ADDR_CTRL, 32'h3, rdata, cut);
                begin
                    wait (reg_req === 1'b1);
                    request_edge = ctrl_rise_count;
                    writes_at_request = ctrl_writes;
                    #0.1;
                    wait_core(offset);
                    writes_at_fall = ctrl_writes;
                    core_reset_now_for(CORE_RESET_CYCLES);
                    writes_at_release = ctrl_writes;
                end
            join
            u_ctrl.aligned = 1'b0;
            ack_edge = ack_rise_edge;
            ack_in_reset = ack_rise_in_reset;
            fall_edge = core_fall_ctrl_edge;
            wait_core(20);
            writes_after_release = ctrl_writes - writes_at_release;
            release_edge = core_release_edge;
            expected_ack_edge = request_edge + reference_edges;

            // sort by the edge at which reg_ack rose against the assertion
            if (cut || ack_edge <= request_edge) begin
                fail($sformatf("%s: the write of CTRL was not completed after core_rst_n", what));
                continue;
            end
            if (ack_edge <= fall_edge)
                outcome = CORE_BEFORE;
            else if (!ack_in_reset)
                outcome = CORE_AFTER_RELEASE;
            else if (ack_edge - fall_edge == 1)
                outcome = CORE_FIRST_EDGE;
            else if (ack_edge - fall_edge == 2)
                outcome = CORE_SECOND_EDGE;
            else
                outcome = CORE_LATER_EDGE;
            acknowledged = outcome != CORE_AFTER_RELEASE;
            counts[outcome]++;

            // check each outcome against the core's writes and CTRL
            if (writes_at_release != writes_at_fall)
                fail($sformatf("%s: %0d writes performed while core_rst_n was low", what,
                               writes_at_release - writes_at_fall));
            if (acknowledged) begin
                if (writes_at_fall - writes_at_request != 1)
                    fail($sformatf("%s: reg_ack rose, but the core performed the write %0d times before the reset",
                                   what, writes_at_fall - writes_at_request));
                if (writes_after_release != 0)
                    fail($sformatf("%s: an acknowledged write was performed again after the release", what));
                check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h0, {what, ": CTRL after a reset behind the write"});
            end else begin
                if (writes_after_release != 1)
                    fail($sformatf("%s: the waiting write was performed %0d times after the release", what,
                                   writes_after_release));
                else if (ctrl_write_edge <= release_edge)
                    fail($sformatf("%s: the waiting write was performed at edge %0d, the release at %0d", what,
                                   ctrl_write_edge, release_edge));
                check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h3, {what, ": CTRL after the waiting write"});
            end

            // check that a reset in the last ctrl_clk cycle before the acknowledge leaves it at its edge
            if (fall_edge + 1 == expected_ack_edge) begin
                last_cycle_cuts++;
                if (ack_edge != expected_ack_edge)
                    fail($sformatf("%s: core_rst_n fell in the last ctrl_clk cycle before edge %0d, reg_ack rose at edge %0d",
                                   what, reference_edges, ack_edge - request_edge));
            end

            check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, {what, ": ERRORS after core_rst_n"});
            if (in_ready !== !acknowledged)
                fail($sformatf("%s: in_ready %b after the reset", what, in_ready));
            $display("%0t ns core_reset_ctrl: offset %0d, reset after ctrl_clk edge %0d, reg_ack at edge %0d (%0d without the reset), core writes before the reset %0d, %s",
                     $time, offset, fall_edge - request_edge, ack_edge - request_edge, reference_edges,
                     writes_at_fall - writes_at_request, CORE_OUTCOMES[outcome]);
        end
        for (int i = 0; i < 5; i++)
            $display("core_reset_ctrl: %0d of %0d writes %s", counts[i], CORE_OFFSETS, CORE_OUTCOMES[i]);
        if (counts[CORE_AFTER_RELEASE] == 0 || counts[CORE_AFTER_RELEASE] == CORE_OFFSETS)
            fail("the sweep does not reach both a waiting and an acknowledged write");
        if (last_cycle_cuts == 0)
            fail("no offset asserts core_rst_n in the last ctrl_clk cycle before reg_ack");
    endtask


    // A complete map that still has pixels to dispatch when an early map start halts the block.
    // The halt is placed after a pause of enable, so that the dispatcher has jobs to issue at
    // every edge around it.
    task automatic complete_map();
        logic [31:0] data;
        logic [31:0] status_before;
        logic [31:0] status_after;
        bit cut;
        int unsigned pixels_before;
        int unsigned moved_at_halt;
        int unsigned moved_before_go;
        longint unsigned quiet_from;
        longint unsigned go_edge;
        longint unsigned start_edge;
        longint unsigned clear_edge;
        longint unsigned first_after;
        bit issue_at_n2;

        if (!load_maps(1'b1))
            return;
        write_reg(ADDR_CTRL, 32'h3);

        // map 0 whole, then three rows of map 1 behind it
        $display("%0t ns complete_map: map 0, 128 rows", $time);
        u_source.send_rows(0, 0, 128, 1'b1, cut);
        $display("%0t ns complete_map: map 1, three rows", $time);
        u_source.send_rows(1, 0, 3, 1'b1, cut);
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS before the early start");

        // pause the dispatcher until the correlators have taken every job
        write_reg(ADDR_CTRL, 32'h2);
        wait_core(6000);
        read_reg(ADDR_STATUS, status_before);
        if (u_sink.total + HALT_PIXELS_IN_FLIGHT >= PIXELS_PER_MAP)
            fail($sformatf("map 0 has only %0d pixels left to dispatch", PIXELS_PER_MAP - u_sink.total));
        $display("%0t ns complete_map: map 0 at row %0d, %0d pixels sent", $time, status_before[6:0],
                 u_sink.total);

        // early map start of map 2 while the block is paused, then go on
        streaming = 1'b1;
        fork
            begin
                bit stream_cut;
                u_source.send_rows(2, 0, 3, 1'b1, stream_cut);
                streaming = 1'b0;
            end
        join_none
        wait_core(8);
        dut.u_dispatch.u_halt_check.forget();
        moved_before_go = beats_moved;

        // the write returns after the beats have moved, so note the first beat's edge as it moves
        beat_watch = 1'b1;
        write_reg(ADDR_CTRL, 32'h3);
        go_edge = ctrl_write_edge;
        wait (beats_moved != moved_before_go);
        start_edge = watched_beat_rise;
        expect_halt(start_edge, 1, "early start");
        wait_core(8);
        moved_at_halt = beats_moved;

        // beats: taken at w + 2 and n + 1, in_ready low from n + 2
        if (start_edge != go_edge + 2)
            fail($sformatf("the map start moved at edge w + %0d", start_edge - go_edge));
        if (moved_at_halt - moved_before_go != 2 || ready_rise != start_edge + 1)
            fail($sformatf("%0d beats taken, in_ready last high at n + %0d", moved_at_halt - moved_before_go,
                           ready_rise - start_edge));

        // ERRORS takes early_start at n + 2
        if (errors_set_edge[1] != start_edge + 2)
            fail($sformatf("ERRORS took early_start at edge n + %0d", errors_set_edge[1] - start_edge));

        // pixels already dispatched are sent, the rest wait, and the drain waits with them
        pixels_before = u_sink.total;
        quiet_from = core_cycles;
        while (core_cycles - quiet_from < 3000) begin
            @(negedge core_clk);
            if (out_valid === 1'b1)
                quiet_from = core_cycles;
        end
        #0.1;
        if (u_sink.total - pixels_before > HALT_PIXELS_IN_FLIGHT)
            fail($sformatf("%0d pixels sent after the halt", u_sink.total - pixels_before));
        read_reg(ADDR_STATUS, status_before);
        pixels_before = u_sink.total;
        wait_core(20000);
        read_reg(ADDR_STATUS, status_after);
        if (u_sink.total != pixels_before)
            fail($sformatf("%0d pixels sent long after the halt", u_sink.total - pixels_before));
        if (status_after[6:0] !== status_before[6:0])
            fail($sformatf("the dispatched row moved from %0d to %0d while halted", status_before[6:0],
                           status_after[6:0]));
        if ((status_after & (STATUS_BUSY | STATUS_DRAINING | STATUS_DISCARDING)) != (STATUS_BUSY | STATUS_DRAINING))
            fail($sformatf("STATUS 0x%08h while halted, expected busy and draining", status_after));
        if (u_sink.total >= PIXELS_PER_MAP)
            fail("map 0 has no pixel left to dispatch during the halt");
        if (beats_moved != moved_at_halt)
            fail("beats moved while halted");
        check_reg(ADDR_CTRL, 32'hffff_ffff, 32'h3, "CTRL while halted");
        $display("%0t ns complete_map: halted at row %0d with %0d pixels of map 0 sent", $time, status_after[6:0],
                 u_sink.total);

        // clear with the value read
        read_reg(ADDR_ERRORS, data);
        if (data !== 32'h2)
            fail($sformatf("ERRORS reads 0x%08h while halted, expected early_start", data));
        halted = 1'b0;
        write_reg(ADDR_ERRORS, data);
        clear_edge = errors_write_edge;
        check_reg(ADDR_STATUS, STATUS_DRAINING, STATUS_DRAINING, "STATUS after the clear");

        // job issues: one at n + 2, none from n + 3 until the clear, the next from w + 1 on
        issue_at_n2 = 1'b0;
        first_after = 0;
        foreach (dut.u_dispatch.u_halt_check.issue_edge[i]) begin
            longint unsigned edge_number;
            edge_number = dut.u_dispatch.u_halt_check.issue_edge[i];
            if (edge_number == start_edge + 2)
                issue_at_n2 = 1'b1;
            if (edge_number >= start_edge + 3 && edge_number <= clear_edge)
                fail($sformatf("job_valid rose at edge n + %0d, during the halt (clear at n + %0d)",
                               edge_number - start_edge, clear_edge - start_edge));
            if (edge_number > clear_edge && first_after == 0)
                first_after = edge_number;
        end
        if (!issue_at_n2)
            fail("no job was issued at edge n + 2, so the last edge of the table is not exercised");
        if (first_after == 0)
            fail("no job issued after the clear");
        $display("complete_map: jobs issued up to n + 2, none from n + 3 to the clear, the next at w + %0d",
                 first_after - clear_edge);

        // the drain ends once map 0 is sent, and only then does map 2 move on
        while (u_sink.total < PIXELS_PER_MAP) begin
            @(negedge core_clk);
            if (beats_moved != moved_at_halt)
                break;
        end
        if (beats_moved != moved_at_halt)
            fail($sformatf("map 2 moved on with %0d pixels of map 0 not sent", PIXELS_PER_MAP - u_sink.total));
        wait (!streaming);
        $display("%0t ns complete_map: map 0 sent, map 2 taken", $time);

        // every pixel of map 0 and of map 2's first rows, against the model
        while (!u_sink.satisfied(u_sink.segments, u_sink.segment_minimum[u_sink.segments - 1]))
            @(negedge core_clk);
        wait_core(3000);
        if (out_valid === 1'b1)
            fail("pixels beyond the expected ones");
        check_reg(ADDR_STATUS, STATUS_BUSY | STATUS_DRAINING | STATUS_DISCARDING, 32'h0, "STATUS at the end");
        check_reg(ADDR_ERRORS, 32'hffff_ffff, 32'h0, "ERRORS at the end");
        check_reg(ADDR_PIXEL_COUNT, 32'hffff_ffff, u_sink.total, "PIXEL_COUNT at the end");
        $display("%0t ns complete_map: %0d pixels checked against the model", $time, u_sink.total);
    endtask


    // Verdicts
    task automatic close_case(input string name);
        int unsigned count;
        count = case_errors + u_sink.errors + u_ctrl.errors;
        errors += u_sink.errors + u_ctrl.errors;
        u_sink.errors = 0;
        u_ctrl.errors = 0;
        if (count == 0) begin
            cases_passed++;
            verdicts.push_back($sformatf("halt-cases: %s PASS", name));
        end else begin
            cases_failed++;
            verdicts.push_back($sformatf("halt-cases: %s FAIL (%0d errors)", name, count));
        end
        $display("%0t ns %s: %s", $time, name, count == 0 ? "PASS" : "FAIL");
        case_errors = 0;
    endtask

    task automatic finish_run();
        if (case_errors != 0 || u_sink.errors != 0 || u_ctrl.errors != 0)
            close_case(case_name);
        foreach (verdicts[i])
            $display("%s", verdicts[i]);
        $display("halt-cases: %0d passed, %0d failed", cases_passed, cases_failed);
        $display("%0d core cycles, %0d pixels, %0d register accesses", core_cycles, u_sink.total, u_ctrl.accesses);
        if (errors == 0 && cases_failed == 0)
            $display("BENCH PASS");
        else
            $fatal(1, "BENCH FAIL: %0d errors", errors);
        $finish;
    endtask

    // Run selection: +test=NAME or a comma list, both resets before each
    string runs_left;
    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "recovery_window,ctrl_reset_clear,core_reset_ctrl,complete_map";
        void'($value$plusargs("cases=%s", cases_folder));
        $display("halt_cases_tb: runs %s", test_name);
        #0.5;
        runs_left = test_name;
        while (runs_left.len() != 0) begin
            int comma;
            comma = 0;
            while (comma < runs_left.len() && runs_left.getc(comma) != ",")
                comma++;
            case_name = runs_left.substr(0, comma - 1);
            runs_left = runs_left.substr(comma + 1, runs_left.len() - 1);
            $display("%0t ns halt-cases: %s", $time, case_name);
            reset_both();
            case (case_name)
                "recovery_window": recovery_window();
                "ctrl_reset_clear": ctrl_reset_clear();
                "core_reset_ctrl": core_reset_ctrl();
                "complete_map": complete_map();
                default: fail({"unknown run ", case_name});
            endcase
            close_case(case_name);
        end
        finish_run();
    end

endmodule
